# Deliberate test fault: a multicycle path across the prune loop

import os

path = os.environ.get("CHECK_SDC", "constraints/func.sdc")
with open(path, "a") as file:
    file.write("\n# deliberate test fault: the loop given two cycles\n")
    file.write("set_multicycle_path 2 -setup -from $loop -to $loop\n")
print(f"prune_multicycle: multicycle path across the prune loop added to {path}")
