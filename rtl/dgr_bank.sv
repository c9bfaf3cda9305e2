// Store bank controller

module dgr_bank import dgr_pkg::*; #(
  parameter int BANK = 0
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     phase_e,
  input  logic [BANKS-1:0]                         alloc,
  input  logic [BANKS-1:0]                         evict_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0]           evict_row,
  input  logic [BANKS-1:0][DEPTH:0]                free_valid,
  input  logic [BANKS-1:0][DEPTH:0][ROW_BITS-1:0]  free_row,
  input  logic [1:0]                               occupancy,
  output logic [ROW_BITS-1:0]                      next_free,
  output logic                                     has_one,
  output logic                                     has_two,
  output logic                                     sram_ce,
  output logic                                     sram_we,
  output logic [ROW_BITS-1:0]                      sram_addr,
  output logic                                     read_done
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int HALF_BITS = ROW_BITS / 2;

  // Rows are searched in groups: a group summary picks the group, then a
  // second search runs inside the selected group.
  localparam int GROUP = 1 << HALF_BITS;
  localparam int GROUPS = ROWS / GROUP;

  // lowest set bit of a group, one-hot, by a parallel prefix OR
  function automatic logic [GROUP-1:0] first_set(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] below;

    below = bits << 1;
    for (int step = 1; step < GROUP; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // index of a one-hot group bit
  function automatic logic [HALF_BITS-1:0] encode(input logic [GROUP-1:0] onehot);
    logic [HALF_BITS-1:0] index;

    index = '0;
    for (int i = 0; i < GROUP; i++) begin
      index = index | (onehot[i] ? HALF_BITS'(i) : '0);
    end
    return index;
  endfunction

  // the group selected by a one-hot bit
  function automatic logic [GROUP-1:0] select_group(input logic [GROUPS-1:0][GROUP-1:0] bits, input logic [GROUPS-1:0] onehot);
    logic [GROUP-1:0] word;

    word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word = word | (onehot[g] ? bits[g] : '0);
    end
    return word;
  endfunction

  // lowest set row as {found, row}
  function automatic logic [ROW_BITS:0] lowest_set(input logic [GROUPS-1:0][GROUP-1:0] bits);
    logic [GROUPS-1:0] any;
    logic [GROUPS-1:0] group;

    for (int g = 0; g < GROUPS; g++) begin
      any[g] = |bits[g];
    end
    group = first_set(any);
    return {|any, encode(group), encode(first_set(select_group(bits, group)))};
  endfunction

  // one-hot row select
  function automatic logic [ROWS-1:0] row_mask(input logic [ROW_BITS-1:0] row);
    logic [ROWS-1:0] mask;

    for (int r = 0; r < ROWS; r++) begin
      mask[r] = row == ROW_BITS'(r);
    end
    return mask;
  endfunction

  // own slices of the shared buses
  logic                               allocate;
  logic                               evicting;
  logic [ROW_BITS-1:0]                evicted_row;
  logic [DEPTH:0]                     push_valid;
  logic [DEPTH:0][ROW_BITS-1:0]       push_row;
  logic                               unused_other_banks;

  assign allocate = alloc[BANK];
  assign evicting = evict_valid[BANK];
  assign evicted_row = evict_row[BANK];
  assign push_valid = free_valid[BANK];
  assign push_row = free_row[BANK];
  assign unused_other_banks = ^{alloc, evict_valid, evict_row, free_valid, free_row};

  logic [ROWS-1:0]                        free;
  logic [ROWS-1:0]                        waiting;
  logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]   queue;
  logic [QUEUE_BITS-1:0]                  head;
  logic [QUEUE_BITS-1:0]                  tail;
  logic [QUEUE_BITS:0]                    queued;
  logic [ROW_BITS:0]                      free_count;
  logic [ROW_BITS-1:0]                    last;
  logic                                   inflight;

  // free queue pushes, in window order
  logic [DEPTH:0][QUEUE_BITS-1:0]            push_rank;
  logic [QUEUE_BITS:0]                       push_count;
  logic [QUEUE_DEPTH-1:0]                    slot_write;
  logic [QUEUE_DEPTH-1:0][ROW_BITS-1:0]      slot_row;

  always_comb begin
    logic [QUEUE_BITS-1:0] rank;

    rank = '0;
    push_count = '0;
    for (int j = 0; j <= DEPTH; j++) begin
      push_rank[j] = rank;
      rank = rank + QUEUE_BITS'(push_valid[j]);
      push_count = push_count + (QUEUE_BITS + 1)'(push_valid[j]);
    end

    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      slot_write[s] = 1'b0;
      slot_row[s] = '0;
      for (int j = 0; j <= DEPTH; j++) begin
        logic hit;

        hit = push_valid[j] && tail + push_rank[j] == QUEUE_BITS'(s);
        slot_write[s] = slot_write[s] | hit;
        slot_row[s] = slot_row[s] | (hit ? push_row[j] : '0);
      end
    end
  end

  // queue head, one pop per E edge
  logic                pop;
  logic [ROW_BITS-1:0] head_row;

  assign pop = queued != '0;
  assign head_row = queue[head];

  always_ff @(posedge clk) begin
    if (!phase_e) begin
      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (slot_write[s]) begin
          queue[s] <= slot_row[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else if (phase_e) begin
      if (pop) begin
        head <= head + QUEUE_BITS'(1);
        queued <= queued - (QUEUE_BITS + 1)'(1);
      end
    end else begin
      tail <= tail + push_count[QUEUE_BITS-1:0];
      queued <= queued + push_count;
    end
  end

  // free bitmap and next free row
  // Rows are released at E edges and allocated at O edges, so the queue head
  // and the allocation share one decoder, and the masks carry the phase.
  logic [ROW_BITS:0] lowest_free;
  logic [ROWS-1:0]   free_select;
  logic [ROWS-1:0]   release_mask;
  logic [ROWS-1:0]   allocate_mask;

  assign lowest_free = lowest_set(free);
  assign free_select = row_mask(phase_e ? head_row : next_free);
  // A read in flight was issued at the previous E edge, so its row is last.
  assign release_mask = (phase_e && pop ? free_select : '0) | (phase_e && inflight ? row_mask(last) : '0);
  assign allocate_mask = !phase_e && allocate ? free_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else begin
      free <= (free | release_mask) & ~allocate_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= (ROW_BITS + 1)'(ROWS);
      next_free <= '0;
    end else if (phase_e) begin
      free_count <= free_count + (ROW_BITS + 1)'(pop) + (ROW_BITS + 1)'(inflight);
      if (lowest_free[ROW_BITS]) begin
        next_free <= lowest_free[ROW_BITS-1:0];
      end
    end else begin
      free_count <= free_count - (ROW_BITS + 1)'(allocate);
    end
  end

  assign has_one = free_count != '0;
  assign has_two = free_count > (ROW_BITS + 1)'(1);

  // Search the waiting rows in the cycle before the O edge and merge the row
  // evicted at that edge afterwards, so the 256-row search and the bitmap
  // update of the pick do not share one cycle.
  logic [ROW_BITS:0]   lowest_after;
  logic [ROW_BITS:0]   lowest_waiting;
  logic [ROW_BITS:0]   early_after;
  logic [ROW_BITS:0]   early_waiting;
  logic                new_valid;
  logic [ROW_BITS-1:0] new_row;

  // lowest waiting row above the last pick: later in its group, else in a later group
  logic [GROUPS-1:0][GROUP-1:0] waiting_groups;
  logic [GROUPS-1:0]            waiting_any;
  logic [GROUPS-1:0]            last_group;
  logic [GROUPS-1:0]            group_above;
  logic [GROUP-1:0]             slot_above;
  logic [GROUP-1:0]             same_after;
  logic [GROUPS-1:0]            later_any;
  logic [GROUPS-1:0]            later_group;

  assign waiting_groups = waiting;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      waiting_any[g] = |waiting_groups[g];
    end
  end

  assign same_after = select_group(waiting_groups, last_group) & slot_above;
  assign later_any = waiting_any & group_above;
  assign later_group = first_set(later_any);
  assign lowest_after[ROW_BITS] = (|same_after) | (|later_any);
  assign lowest_after[ROW_BITS-1:0] = (|same_after) ? {last[ROW_BITS-1:HALF_BITS], encode(first_set(same_after))} : {encode(later_group), encode(first_set(select_group(waiting_groups, later_group)))};
  assign lowest_waiting = lowest_set(waiting);

  always_ff @(posedge clk) begin
    if (rst) begin
      early_after <= '0;
      early_waiting <= '0;
      new_valid <= 1'b0;
      new_row <= '0;
    end else if (!phase_e) begin
      early_after <= lowest_after;
      early_waiting <= lowest_waiting;
      new_valid <= evicting;
      new_row <= evicted_row;
    end
  end

  // round-robin pick of a waiting row
  logic                new_after;
  logic                after_found;
  logic [ROW_BITS-1:0] after_row;
  logic                waiting_found;
  logic [ROW_BITS-1:0] waiting_row;
  logic [ROW_BITS-1:0] picked;
  logic                issue;
  logic [ROWS-1:0]     waiting_select;
  logic [ROWS-1:0]     pick_mask;
  logic [ROWS-1:0]     evict_mask;

  assign new_after = new_valid && new_row > last;
  assign after_found = early_after[ROW_BITS] | new_after;
  assign after_row = early_after[ROW_BITS] && !(new_after && new_row < early_after[ROW_BITS-1:0]) ? early_after[ROW_BITS-1:0] : new_row;
  assign waiting_found = early_waiting[ROW_BITS] | new_valid;
  assign waiting_row = early_waiting[ROW_BITS] && !(new_valid && new_row < early_waiting[ROW_BITS-1:0]) ? early_waiting[ROW_BITS-1:0] : new_row;
  assign picked = after_found ? after_row : waiting_row;
  assign issue = waiting_found && (occupancy == 2'd0 || (occupancy == 2'd1 && !inflight));

  // picks at E edges and evictions at O edges share one decoder
  assign waiting_select = row_mask(phase_e ? picked : evicted_row);
  assign pick_mask = phase_e && issue ? waiting_select : '0;
  assign evict_mask = !phase_e && evicting ? waiting_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting | evict_mask) & ~pick_mask;
    end
  end

  // Keep the group and slot masks of the last pick in registers, so the
  // search of the next pick starts from flops.
  logic [GROUPS-1:0]    last_group_next;
  logic [GROUPS-1:0]    group_above_next;
  logic [GROUP-1:0]     slot_above_next;
  logic [HALF_BITS-1:0] picked_group;
  logic [HALF_BITS-1:0] picked_slot;

  assign picked_group = picked[ROW_BITS-1:HALF_BITS];
  assign picked_slot = picked[HALF_BITS-1:0];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      last_group_next[g] = HALF_BITS'(g) == picked_group;
      group_above_next[g] = HALF_BITS'(g) > picked_group;
    end
    for (int i = 0; i < GROUP; i++) begin
      slot_above_next[i] = HALF_BITS'(i) > picked_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '1;
      last_group <= GROUPS'(1) << (GROUPS - 1);
      group_above <= '0;
      slot_above <= '0;
      inflight <= 1'b0;
    end else if (phase_e) begin
      inflight <= issue;
      if (issue) begin
        last <= picked;
        last_group <= last_group_next;
        group_above <= group_above_next;
        slot_above <= slot_above_next;
      end
    end
  end

  // SRAM pins, write loaded at O edges and read at E edges
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
    end else if (phase_e) begin
      sram_ce <= issue;
      sram_we <= 1'b0;
      sram_addr <= picked;
    end else begin
      sram_ce <= allocate;
      sram_we <= 1'b1;
      sram_addr <= next_free;
    end
  end

  // read data reaches the output buffer at this E edge
  assign read_done = inflight & phase_e;

  // bitmap and queue checks, from the first reset after power-up or shift
  always @(posedge clk) begin
    if (!rst) begin
      free_waiting_disjoint: assert (!dgr.checks_on || (free & waiting) == '0);
      queue_no_overflow: assert (!dgr.checks_on || phase_e || (QUEUE_BITS + 2)'(queued) + (QUEUE_BITS + 2)'(push_count) <= (QUEUE_BITS + 2)'(QUEUE_DEPTH));
      allocate_free_row: assert (!dgr.checks_on || phase_e || !allocate || free[next_free]);
    end
  end

endmodule
