# routing preparation

# connect the supply pins of the cells that the tree and repair added
global_connect
