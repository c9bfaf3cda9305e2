// dgr top-level testbench

`timescale 1ns/1ps

module dgr_tb;

  localparam int LANES = 4;
  localparam int CHAIN_BITS = 235;
  localparam int SETTINGS_BITS = 107;
  localparam int MAX_IN = 65536;
  localparam int MAX_OUT = 65536;
  localparam int MAX_READY = 262144;
  localparam int CONFIG_WORDS = 29;
  localparam int CONFIG_SLOTS = 64;
  localparam int CAPTURE_WAIT = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam int PRINT_LIMIT = 40;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OP_NS = (CHAIN_BITS + CAPTURE_WAIT + 8) * RING_PERIOD;

  localparam int START_RESET = 0;
  localparam int START_FREE = 1;
  localparam int BOUND_NONE = 0;
  localparam int BOUND_RELOAD = 1;
  localparam int MAIN_FIRST = 0;
  localparam int RING_FIRST = 1;

  typedef logic [SETTINGS_BITS-1:0] settings_t;
  typedef logic [CHAIN_BITS-1:0] chain_t;
  typedef int unsigned config_t [CONFIG_SLOTS];
  typedef int unsigned counts_t [4];

  localparam settings_t DEFAULTS = {{6{16'hFFFF}}, 8'd32, 3'd4};
  localparam settings_t ALT_A = {16'h0100, 16'h0080, 16'h0040, 16'h0020, 16'h0010, 16'h0008, 8'd3, 3'd1};
  localparam settings_t ALT_B = {16'h1234, 16'h0000, 16'hFFFE, 16'h8001, 16'h00FF, 16'h7FFF, 8'd200, 3'd6};
  localparam settings_t ALT_C = {16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 8'd1, 3'd2};

  // ports
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] in_valid = '0;
  logic [1023:0] in_data = '0;
  logic [3:0] in_ready;
  logic [3:0] out_valid;
  logic [1023:0] out_data;
  logic [3:0] out_ready = 4'hF;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  dgr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // main clock, first rising edge at half a period
  real clk_restart_ns = -1.0;
  real clk_next_period = 0.0;
  real edge_zero_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;

      // hold clk low until the first rising edge of a requested period and phase
      if (!clk && clk_restart_ns > 0.0) begin
        period_ns = clk_next_period;
        #(clk_restart_ns - period_ns / 2.0 - $realtime);
        clk_restart_ns = -1.0;
      end
    end
  end

  // ring clock, its edges placed between clk edges
  real ring_phase = 3.5;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_phase = ($floor(3.5 / (period_ns / 2.0)) + 0.6) * (period_ns / 2.0);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // failure reporting
  int errors = 0;
  int printed = 0;

  // print the first failures of each case in full, count the rest
  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else if (printed == PRINT_LIMIT)
      $display("BENCH FAIL: further failures of this case are counted but not printed");
    printed++;
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  endtask

  // random numbers (xorshift, seeded from +seed)
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic logic [255:0] junk();
    return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  function automatic logic [234:0] random_chain();
    logic [255:0] r;
    r = junk();
    return r[234:0];
  endfunction

  function automatic logic [255:0] lane_word(logic [1023:0] bus, int lane);
    return bus[256*lane +: 256];
  endfunction

  // watchdog on simulated time
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run took more than %0.0f ns of simulated time", watchdog_ns));
    finish_run();
  end

  task automatic arm_watchdog(input real expected_ns);
    watchdog_ns = 2.0 * expected_ns + 2000.0;
    $display("run: expected length %0.0f ns, watchdog at %0.0f ns", expected_ns, watchdog_ns);
  endtask

  // edge count and protocol monitor, sampled at clk rising edges
  int edge_no = 0;
  int reset_edge = -100;
  int last_low_edge = -100;
  int release_edge = -100;
  real fall_time = -1.0e9;
  bit rst_was_high = 1'b1;
  bit idle_check = 1'b0;
  bit armed = 1'b0;
  bit armed_before = 1'b0;
  logic [3:0] prev_in_ready = '0;
  logic [3:0] prev_out_valid = '0;
  logic [3:0] prev_out_ready = '0;
  logic [1023:0] prev_out_data = '0;
  int port_accepted = 0;
  int port_sent = 0;

  always @(posedge clk) begin
    int e;
    bit quiet;
    e = edge_no;

    // track the edge R that first samples rst_n high after a reset
    if (rst_n && !rst_was_high)
      release_edge = e;

    // track the edge F that first samples rst_n low
    if (!rst_n) begin
      if (rst_was_high) begin
        reset_edge = e;
        fall_time = $realtime;
      end
      last_low_edge = e;
    end
    rst_was_high = rst_n;

    // in_ready and out_valid are low from F+2 until the release has passed
    quiet = (e >= reset_edge + 3) && (e <= last_low_edge + 3);

    // judge nothing before the power-on reset has acted, since the start state may be random
    armed_before = armed;
    if (quiet)
      armed = 1'b1;
    if (quiet && in_ready != 4'b0)
      fail($sformatf("in_ready %b during main reset (edge F+%0d), expected 0000", in_ready, e - reset_edge));
    if (quiet && out_valid != 4'b0)
      fail($sformatf("out_valid %b during main reset (edge F+%0d), expected 0000", out_valid, e - reset_edge));

    // accept edges after a main reset are R+4, R+6 and so on
    if (armed && !test_mode && rst_n && in_ready != 4'b0 && (e - release_edge) % 2 != 0)
      fail($sformatf("in_ready %b at edge R+%0d, expected accept edges R+4+2k only", in_ready, e - release_edge));

    // in_ready is high in accept cycles only, never two cycles running
    if (armed_before && (in_ready & prev_in_ready) != 4'b0)
      fail($sformatf("in_ready %b high in two cycles running (previous %b)", in_ready, prev_in_ready));

    // out_valid and out_data hold until the transfer
    for (int lane = 0; lane < LANES; lane++) begin
      if (armed_before && prev_out_valid[lane] && !prev_out_ready[lane]
          && !((e >= reset_edge + 3) && (e <= last_low_edge + 6))) begin
        if (!out_valid[lane])
          fail($sformatf("lane %0d: out_valid 0 before its transfer, expected 1 until out_ready", lane));
        else if (lane_word(out_data, lane) != lane_word(prev_out_data, lane))
          fail($sformatf("lane %0d: out_data changed before its transfer: held %h, now %h",
                         lane, lane_word(prev_out_data, lane), lane_word(out_data, lane)));
      end
    end

    // nothing moves outside a played case
    if (idle_check && (out_valid & out_ready) != 4'b0)
      fail($sformatf("unexpected output transfer on lanes %b outside the expected stream", out_valid & out_ready));
    if (idle_check && (in_valid & in_ready) != 4'b0)
      fail($sformatf("unexpected input transfer on lanes %b", in_valid & in_ready));

    // count port transfers since the counters were last cleared (F+3)
    if ((e >= reset_edge + 3) && (e <= last_low_edge + 3)) begin
      port_accepted = 0;
      port_sent = 0;
    end else begin
      port_accepted += $countones(in_valid & in_ready);
      port_sent += $countones(out_valid & out_ready);
    end

    prev_in_ready = in_ready;
    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_data = out_data;
    edge_no = e + 1;
  end

  // edge G that first samples ring_rst_n low
  real ring_low_time = -1.0e9;
  bit ring_was_high = 1'b1;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_was_high)
      ring_low_time = $realtime;
    ring_was_high = ring_rst_n;
  end

  // case files
  string case_name = "";
  config_t cfg;
  logic [35:0] config_raw [CONFIG_SLOTS];
  logic [335:0] in_mem [MAX_IN];
  logic [327:0] out_mem [MAX_OUT];
  logic [7:0] ready_mem [MAX_READY];
  int n_in = 0;
  int n_out = 0;
  int n_ready = 0;
  int lane_in [LANES][$];
  int lane_out [LANES][$];

  // second expected stream of a case whose settings copy may come one beat later
  bit late_on = 1'b0;
  config_t cfg_late;
  int n_late = 0;
  int lane_late [LANES][$];

  function automatic int in_lane(int k);
    return int'(in_mem[k][335:328]);
  endfunction

  function automatic int in_present(int k);
    return int'(in_mem[k][327:296]);
  endfunction

  function automatic int in_accept(int k);
    return int'(in_mem[k][295:264]);
  endfunction

  function automatic logic [255:0] in_record(int k);
    return in_mem[k][263:8];
  endfunction

  function automatic int out_lane(int k);
    return int'(out_mem[k][327:320]);
  endfunction

  function automatic int out_cycle(int k);
    return int'(out_mem[k][319:288]);
  endfunction

  function automatic int out_evict(int k);
    return int'(out_mem[k][287:256]);
  endfunction

  function automatic logic [255:0] out_record(int k);
    return out_mem[k][255:0];
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic settings_t settings_from(config_t c, int base);
    settings_t s;
    s[2:0] = c[base][2:0];
    s[10:3] = c[base + 1][7:0];
    for (int i = 0; i < 6; i++)
      s[11 + 16*i +: 16] = c[base + 2 + i][15:0];
    return s;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("share_min %0d drain_idle %0d cuts %h %h %h %h %h %h", s[2:0], s[10:3],
                     s[26:11], s[42:27], s[58:43], s[74:59], s[90:75], s[106:91]);
  endfunction

  // read config.hex of a case
  task automatic load_config(input string name, output config_t c);
    string path;
    int n;
    path = {"tests/cases/", name, "/config.hex"};
    foreach (c[i])
      c[i] = 0;
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    foreach (config_raw[i])
      config_raw[i] = '1;
    $readmemh(path, config_raw);
    n = 0;
    while (n < CONFIG_SLOTS && config_raw[n][35:32] == 4'h0) begin
      c[n] = config_raw[n][31:0];
      n++;
    end
    if (n < CONFIG_WORDS)
      fail($sformatf("%s: %0d words, expected at least %0d", path, n, CONFIG_WORDS));
    if (c[3] > 7 || c[4] > 255 || c[20] > 7 || c[21] > 255)
      fail($sformatf("%s: share_min or drain_idle out of range", path));
    for (int i = 0; i < 6; i++)
      if (c[5 + i] > 32'hFFFF || c[22 + i] > 32'hFFFF)
        fail($sformatf("%s: cut %0d out of range", path, i));
  endtask

  // read out.hex of a case into out_mem from base on, and sort its records by lane
  task automatic load_outputs(input string dir, input int base, input int count, input int last_cycle,
                              input int stream);
    int previous_cycle;
    int previous_lane;
    for (int k = base; k <= base + count; k++)
      out_mem[k] = '1;
    if (!file_exists({dir, "out.hex"}))
      fail($sformatf("cannot open %sout.hex", dir));
    else if (count > 0)
      $readmemh({dir, "out.hex"}, out_mem, base);
    if (out_mem[base + count] != '1)
      fail($sformatf("%sout.hex has more than %0d words", dir, count));
    previous_cycle = -1;
    previous_lane = -1;
    for (int k = base; k < base + count; k++) begin
      if (out_mem[k] == '1) begin
        fail($sformatf("%sout.hex has %0d words, config word 1 says %0d", dir, k - base, count));
        break;
      end
      if (out_lane(k) >= LANES || out_cycle(k) > last_cycle || out_evict(k) > out_cycle(k)) begin
        fail($sformatf("%sout.hex word %0d malformed: lane %0d transfer %0d evict %0d",
                       dir, k - base, out_lane(k), out_cycle(k), out_evict(k)));
        continue;
      end
      if (out_cycle(k) < previous_cycle || (out_cycle(k) == previous_cycle && out_lane(k) <= previous_lane))
        fail($sformatf("%sout.hex word %0d out of order", dir, k - base));
      previous_cycle = out_cycle(k);
      previous_lane = out_lane(k);
      if (stream == 0)
        lane_out[out_lane(k)].push_back(k);
      else
        lane_late[out_lane(k)].push_back(k);
    end
  endtask

  // read every file of a case and sort its records by lane
  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    load_config(name, cfg);
    n_in = int'(cfg[0]);
    n_out = int'(cfg[1]);
    n_ready = int'(cfg[2]);
    if (n_in >= MAX_IN || n_out >= MAX_OUT || n_ready >= MAX_READY) begin
      fail($sformatf("%s: case too large for the bench (%0d in, %0d out, %0d ready words)", name, n_in, n_out, n_ready));
      n_in = 0;
      n_out = 0;
      n_ready = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_in[l].delete();
      lane_out[l].delete();
    end

    // input records
    for (int k = 0; k <= n_in; k++)
      in_mem[k] = '1;
    if (!file_exists({dir, "in.hex"}))
      fail($sformatf("cannot open %sin.hex", dir));
    else if (n_in > 0)
      $readmemh({dir, "in.hex"}, in_mem);
    if (in_mem[n_in] != '1)
      fail($sformatf("%sin.hex has more than %0d words", dir, n_in));
    for (int k = 0; k < n_in; k++) begin
      if (in_mem[k] == '1) begin
        fail($sformatf("%sin.hex has %0d words, config word 0 says %0d", dir, k, n_in));
        break;
      end
      if (in_lane(k) >= LANES || in_mem[k][7:0] != 8'h00 || in_accept(k) < in_present(k)) begin
        fail($sformatf("%sin.hex word %0d malformed: lane %0d present %0d accept %0d pad %h",
                       dir, k, in_lane(k), in_present(k), in_accept(k), in_mem[k][7:0]));
        continue;
      end
      if (lane_in[in_lane(k)].size() > 0 && in_accept(lane_in[in_lane(k)][$]) >= in_accept(k))
        fail($sformatf("%sin.hex word %0d: accept beats of lane %0d not rising", dir, k, in_lane(k)));
      lane_in[in_lane(k)].push_back(k);
    end

    // output records
    late_on = 1'b0;
    load_outputs(dir, 0, n_out, int'(cfg[15]), 0);

    // ready words
    for (int k = 0; k <= n_ready; k++)
      ready_mem[k] = 8'hFF;
    if (!file_exists({dir, "ready.hex"}))
      fail($sformatf("cannot open %sready.hex", dir));
    else if (n_ready > 0)
      $readmemh({dir, "ready.hex"}, ready_mem);
    if (ready_mem[n_ready] != 8'hFF)
      fail($sformatf("%sready.hex has more than %0d words", dir, n_ready));
    for (int k = 0; k < n_ready; k++) begin
      if (ready_mem[k] > 8'h0F) begin
        fail($sformatf("%sready.hex has %0d words, config word 2 says %0d", dir, k, n_ready));
        break;
      end
    end
  endtask

  // load the stream of the same case with its settings copy one beat later
  task automatic load_late(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    load_config(name, cfg_late);
    n_late = int'(cfg_late[1]);
    for (int l = 0; l < LANES; l++)
      lane_late[l].delete();
    if (int'(cfg_late[0]) != n_in || 2 * n_in >= MAX_IN || n_out + n_late >= MAX_OUT) begin
      fail($sformatf("%s: %0d records in and %0d out do not fit beside %s", name, cfg_late[0], n_late, case_name));
      return;
    end

    // both streams must accept every record in the same beat
    for (int k = n_in; k <= 2 * n_in; k++)
      in_mem[k] = '1;
    if (!file_exists({dir, "in.hex"}))
      fail($sformatf("cannot open %sin.hex", dir));
    else if (n_in > 0)
      $readmemh({dir, "in.hex"}, in_mem, n_in);
    for (int k = 0; k < n_in; k++) begin
      if (in_mem[n_in + k] != in_mem[k]) begin
        fail($sformatf("%sin.hex word %0d differs from %s", dir, k, case_name));
        break;
      end
    end
    for (int k = n_in; k <= 2 * n_in; k++)
      in_mem[k] = '1;

    load_outputs(dir, n_out, n_late, int'(cfg_late[15]), 1);
    late_on = 1'b1;
  endtask

  function automatic real case_ns(config_t c);
    return (real'(c[15]) + 300.0) * period_ns + 200.0;
  endfunction

  // ring access, every task starts and ends at a ring_clk falling edge
  chain_t chain_model = '0;
  bit chain_known = 1'b0;
  settings_t shadow_expected = DEFAULTS;
  real last_update_time = -1.0e9;
  real ring_release_time = 0.0;

  function automatic real next_ring_posedge(real t);
    real m;
    m = $ceil((t - ring_phase) / RING_PERIOD + 1.0e-6);
    return ring_phase + m * RING_PERIOD;
  endfunction

  bit ring_busy = 1'b0;

  task automatic ring_align();
    wait (!ring_busy);
    @(negedge ring_clk);
  endtask

  task automatic ring_step(input bit shift, input bit data, input bit update, input bit capture);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_capture = capture;
    if (update)
      last_update_time = next_ring_posedge($realtime);
    if (capture)
      chain_known = 1'b0;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
  endtask

  task automatic ring_idle(input int steps);
    repeat (steps)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // shift the whole chain, bit 0 first, returning what came out
  task automatic ring_shift_chain(input chain_t data, output chain_t seen);
    for (int i = 0; i < CHAIN_BITS; i++) begin
      seen[i] = ring_out;
      ring_step(1'b1, data[i], 1'b0, 1'b0);
    end
    chain_model = data;
    chain_known = 1'b1;
  endtask

  // capture, wait for the answer, then shift it out
  task automatic ring_read(input chain_t data, output chain_t seen);
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle(CAPTURE_WAIT);
    ring_shift_chain(data, seen);
  endtask

  // put settings into the low bits of the chain and update the shadow
  task automatic ring_write(input settings_t s);
    chain_t seen;
    ring_align();
    if (!(chain_known && chain_model[SETTINGS_BITS-1:0] == s))
      ring_shift_chain(chain_t'(s), seen);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    shadow_expected = s;
  endtask

  task automatic ring_reset();
    ring_align();
    ring_rst_n = 1'b0;
    repeat (8)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    chain_model = '0;
    chain_known = 1'b1;
    shadow_expected = DEFAULTS;
  endtask

  function automatic counts_t chain_counts(chain_t c);
    counts_t n;
    n[0] = c[138:107];
    n[1] = c[170:139];
    n[2] = c[202:171];
    n[3] = c[234:203];
    return n;
  endfunction

  function automatic counts_t config_counts(config_t c);
    counts_t n;
    for (int i = 0; i < 4; i++)
      n[i] = c[11 + i];
    return n;
  endfunction

  function automatic string count_name(int i);
    case (i)
      0: return "accepted";
      1: return "cut";
      2: return "duplicate";
      default: return "sent";
    endcase
  endfunction

  function automatic void check_readback(string what, chain_t seen, settings_t s, counts_t n);
    counts_t got;
    got = chain_counts(seen);
    if (seen[SETTINGS_BITS-1:0] != s)
      fail($sformatf("%s: settings read back %s, expected %s", what,
                     settings_text(seen[SETTINGS_BITS-1:0]), settings_text(s)));
    for (int i = 0; i < 4; i++)
      if (got[i] != n[i])
        fail($sformatf("%s: %s counter %0d, expected %0d", what, count_name(i), got[i], n[i]));
  endfunction

  // counters read in traffic: never falling, never above the final values
  task automatic check_running(input string what, input chain_t seen, input settings_t s,
                               inout counts_t previous, input counts_t final_counts);
    counts_t got;
    got = chain_counts(seen);
    if (seen[SETTINGS_BITS-1:0] != s)
      fail($sformatf("%s: settings read back %s, expected %s", what,
                     settings_text(seen[SETTINGS_BITS-1:0]), settings_text(s)));
    for (int i = 0; i < 4; i++) begin
      if (got[i] < previous[i] || got[i] > final_counts[i])
        fail($sformatf("%s: %s counter %0d, expected between %0d and %0d", what, count_name(i),
                       got[i], previous[i], final_counts[i]));
    end
    $display("%s: counters in traffic accepted %0d cut %0d duplicate %0d sent %0d", what,
             got[0], got[1], got[2], got[3]);
    previous = got;
  endtask

  // resets
  real release_time = 0.0;

  // minimum main reset: 8 clk cycles and 2 ring_clk cycles
  function automatic int main_reset_cycles();
    int cycles;
    cycles = int'($ceil(2.0 * RING_PERIOD / period_ns));
    return (cycles > 8) ? cycles : 8;
  endfunction

  task automatic main_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (main_reset_cycles())
      @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (main_reset_cycles())
          @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        repeat (8)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
      end
    join
    chain_model = '0;
    chain_known = 1'b1;
    shadow_expected = DEFAULTS;
    ring_idle(3);
  endtask

  // earliest in_ready rise after a main release: the reload answer, or a ring update after release
  function automatic real reload_bound();
    real release_edge;
    real trigger;
    real entry;
    release_edge = release_time + period_ns / 2.0;
    trigger = next_ring_posedge(release_edge + 2.0 * period_ns) + RING_PERIOD;
    if (last_update_time > release_edge - 2.0 * period_ns && last_update_time < trigger)
      trigger = last_update_time;

    // The reset clears the reload toggle at F+3, and the ring may answer that change after the release.
    entry = next_ring_posedge(fall_time + 3.0 * period_ns) + RING_PERIOD;
    if (entry < trigger)
      trigger = entry;
    if (trigger < release_edge + 3.0 * period_ns)
      trigger = release_edge + 3.0 * period_ns;
    return trigger + 2.0 * period_ns;
  endfunction

  function automatic void check_ready_rise(int bound_kind);
    real rise;
    real bound;
    if (bound_kind == BOUND_NONE)
      return;
    rise = $realtime - period_ns / 2.0;
    bound = reload_bound();
    if (rise < bound - 1.0e-6)
      fail($sformatf("in_ready rose at %0.3f ns, before any settings copy could have been made (%0.3f ns)",
                     rise, bound));
  endfunction

  task automatic wait_ready(input int bound_kind);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (in_ready != 4'b0)
        break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("in_ready did not rise within %0d cycles", WAIT_LIMIT));
        return;
      end
    end
    check_ready_rise(bound_kind);
  endtask

  // case player
  int cycle0_edge = 0;
  real cycle0_time = 0.0;
  bit case_running = 1'b0;
  int case_cycle = 0;
  int in_ptr [LANES];
  int last_accept [LANES];
  bit presenting [LANES];
  bit accepted_now [LANES];
  int accepted_count [LANES];
  int out_ptr [LANES];
  int late_ptr [LANES];
  bit stream_alive [2];
  bit streams_failed = 1'b0;
  int phase_in = 0;
  int phase_out = 0;
  int max_latency = -1;
  int case_errors = 0;
  localparam int LATENCY_BINS = 64;
  int first_valid [LANES];
  int latency_count [LATENCY_BINS];

  // upstream rule: present the next record of each lane for beat t, right after E_{t-1}
  task automatic present(input int t);
    for (int l = 0; l < LANES; l++) begin
      bit due;
      int k;
      int from;
      due = 1'b0;
      k = 0;
      if (accepted_now[l]) begin
        in_ptr[l]++;
        last_accept[l] = t - 1;
        accepted_now[l] = 1'b0;
      end
      if (in_ptr[l] < lane_in[l].size()) begin
        k = lane_in[l][in_ptr[l]];
        from = in_present(k) > last_accept[l] + 1 ? in_present(k) : last_accept[l] + 1;
        due = (from <= t);
      end
      presenting[l] = due;
      in_valid[l] = due;
      in_data[256*l +: 256] = due ? in_record(k) : junk();
    end
  endtask

  function automatic bit in_phase_beat(int t);
    return (cfg[17] != 0 || cfg[18] != 0) && t >= int'(cfg[17]) && t <= int'(cfg[18]);
  endfunction

  function automatic bit in_phase_cycle(int c);
    return (cfg[17] != 0 || cfg[18] != 0) && c >= 2 * int'(cfg[17]) && c <= 2 * int'(cfg[18]) + 1;
  endfunction

  // check a transfer against both expected streams of a case with a late copy
  function automatic void check_streams(int c, int l, bit transfer);
    for (int s = 0; s < 2; s++) begin
      bit pending;
      bit due;
      bit agree;
      int k;
      pending = (s == 0) ? out_ptr[l] < lane_out[l].size() : late_ptr[l] < lane_late[l].size();
      k = !pending ? 0 : (s == 0) ? lane_out[l][out_ptr[l]] : lane_late[l][late_ptr[l]];
      due = pending && out_cycle(k) == c;
      agree = transfer ? due && out_record(k) == lane_word(out_data, l) : !due;
      if (!agree && stream_alive[s]) begin
        stream_alive[s] = 1'b0;
        $display("%s lane %0d cycle %0d: transfers leave the stream with the copy at beat %0d", case_name, l, c,
                 s == 0 ? cfg[19] : cfg_late[19]);
      end
      if (transfer && pending) begin
        if (s == 0)
          out_ptr[l]++;
        else
          late_ptr[l]++;
      end
    end
    if (!stream_alive[0] && !stream_alive[1] && !streams_failed) begin
      streams_failed = 1'b1;
      fail($sformatf("%s lane %0d cycle %0d: transfer %b of %h fits neither the copy at beat %0d nor at beat %0d",
                     case_name, l, c, transfer, lane_word(out_data, l), cfg[19], cfg_late[19]));
    end
  endfunction

  // Eviction is not visible at the ports, so the eviction edge of every survivor comes from
  // out.hex. The latency runs from that edge to the edge that ends its first cycle valid.
  function automatic void count_latency(int cycles);
    if (cycles > max_latency)
      max_latency = cycles;
    latency_count[(cycles < 0) ? 0 : (cycles >= LATENCY_BINS) ? LATENCY_BINS - 1 : cycles]++;
    if (cycles < 0)
      fail($sformatf("%s: survivor valid %0d cycles before its eviction", case_name, -cycles));
  endfunction

  function automatic void print_latency(string name);
    int total;
    int least;
    total = 0;
    least = -1;
    foreach (latency_count[i]) begin
      total += latency_count[i];
      if (least < 0 && latency_count[i] > 0)
        least = i;
    end
    $display("%s: eviction to first valid cycle on the survivor lane, %0d survivors, least %0d, most %0d cycles",
             name, total, least, max_latency);
    foreach (latency_count[i])
      if (latency_count[i] > 0)
        $display("%s:   %0d cycles  %0d survivors  %0.2f%%", name, i, latency_count[i],
                 100.0 * real'(latency_count[i]) / real'(total));
  endfunction

  // one cycle of the case, at the falling edge before edge c
  task automatic player_step(input int c);
    int k;
    if (c % 2 != 0) begin
      if (in_ready != 4'b0)
        fail($sformatf("%s cycle %0d: in_ready %b in an O cycle, expected 0000", case_name, c, in_ready));
      present((c + 1) / 2);
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!presenting[l])
          continue;
        k = lane_in[l][in_ptr[l]];
        if (in_ready[l]) begin
          if (in_accept(k) != c / 2)
            fail($sformatf("%s lane %0d: in.hex word %0d accepted at beat %0d, expected beat %0d",
                           case_name, l, k, c / 2, in_accept(k)));
          accepted_now[l] = 1'b1;
          accepted_count[l]++;
          if (in_phase_beat(c / 2))
            phase_in++;
        end else if (in_accept(k) == c / 2) begin
          fail($sformatf("%s lane %0d: in.hex word %0d expected to be accepted at beat %0d, in_ready low",
                         case_name, l, k, c / 2));
        end
      end
    end

    out_ready = (c >= 0 && c < n_ready) ? ready_mem[c][3:0] : 4'hF;
    for (int l = 0; l < LANES; l++) begin
      bit transfer;
      bit pending;
      transfer = out_valid[l] && out_ready[l];
      if (out_valid[l] && first_valid[l] < 0)
        first_valid[l] = c;
      if (late_on) begin
        check_streams(c, l, transfer);
        continue;
      end
      pending = out_ptr[l] < lane_out[l].size();
      k = pending ? lane_out[l][out_ptr[l]] : 0;
      if (transfer) begin
        if (!pending) begin
          fail($sformatf("%s lane %0d cycle %0d: transfer of %h, none expected", case_name, l, c,
                         lane_word(out_data, l)));
        end else begin
          if (out_cycle(k) != c || out_record(k) != lane_word(out_data, l))
            fail($sformatf("%s lane %0d: transfer at cycle %0d of %h, expected out.hex word %0d at cycle %0d: %h",
                           case_name, l, c, lane_word(out_data, l), k, out_cycle(k), out_record(k)));
          else
            count_latency(first_valid[l] - out_evict(k));
          out_ptr[l]++;
        end
        first_valid[l] = -1;
        if (in_phase_cycle(c))
          phase_out++;
      end else if (pending && out_cycle(k) == c) begin
        fail($sformatf("%s lane %0d: no transfer at cycle %0d, expected out.hex word %0d (out_valid %b, out_ready %b)",
                       case_name, l, c, k, out_valid[l], out_ready[l]));
      end
    end
  endtask

  // play the loaded case; reset_at >= 0 drops rst_n before that cycle and stops after F+2
  task automatic play_case(input int start, input int reset_at, input int bound_kind);
    int waited;
    int last;
    int c;
    bit aborted;
    waited = 0;
    last = int'(cfg[15]);
    if (late_on && int'(cfg_late[15]) > last)
      last = int'(cfg_late[15]);
    aborted = 1'b0;
    stream_alive = '{1'b1, 1'b1};
    streams_failed = 1'b0;
    case_errors = errors;
    printed = 0;
    idle_check = 1'b0;
    phase_in = 0;
    phase_out = 0;
    for (int l = 0; l < LANES; l++) begin
      in_ptr[l] = 0;
      last_accept[l] = -1;
      presenting[l] = 1'b0;
      accepted_now[l] = 1'b0;
      accepted_count[l] = 0;
      out_ptr[l] = 0;
      late_ptr[l] = 0;
      first_valid[l] = -1;
    end

    if (start == START_RESET) begin
      // the upstream waits with its first records while the block is not ready
      present(0);
      forever begin
        @(negedge clk);
        out_ready = 4'hF;
        if (out_valid != 4'b0)
          fail($sformatf("%s: out_valid %b before cycle 0", case_name, out_valid));
        if (in_ready != 4'b0)
          break;
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("%s: in_ready did not rise within %0d cycles", case_name, WAIT_LIMIT));
          idle_check = 1'b1;
          return;
        end
      end
      check_ready_rise(bound_kind);
      cycle0_edge = edge_no;
    end else begin
      // the block offers every beat; the beat after the next O edge becomes beat 0
      forever begin
        @(negedge clk);
        if (in_ready != 4'b0)
          break;
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("%s: in_ready not seen within %0d cycles", case_name, WAIT_LIMIT));
          idle_check = 1'b1;
          return;
        end
      end
      @(negedge clk);
      cycle0_edge = edge_no + 1;
      player_step(-1);
      @(negedge clk);
    end
    cycle0_time = $realtime + period_ns / 2.0;
    case_running = 1'b1;

    for (c = 0; ; c++) begin
      if (c > 0)
        @(negedge clk);
      if (edge_no - cycle0_edge != c)
        fail($sformatf("bench lost its cycle count: %0d against %0d", edge_no - cycle0_edge, c));
      case_cycle = c;
      if (c == reset_at)
        rst_n = 1'b0;
      player_step(c);
      if (reset_at >= 0 && c == reset_at + 2) begin
        aborted = 1'b1;
        break;
      end
      if (c >= last)
        break;
    end
    case_running = 1'b0;

    @(negedge clk);
    if (aborted) begin
      idle_check = 1'b1;
      $display("case %s: rst_n low from cycle %0d, %0d failed checks up to F+2", case_name, reset_at,
               errors - case_errors);
      return;
    end
    in_valid = '0;
    out_ready = 4'hF;
    idle_check = 1'b1;

    // everything accepted and sent by the last cycle
    for (int l = 0; l < LANES; l++) begin
      if (accepted_count[l] != lane_in[l].size())
        fail($sformatf("%s lane %0d: %0d of %0d records accepted by cycle %0d", case_name, l,
                       accepted_count[l], lane_in[l].size(), last));
      if (!late_on && out_ptr[l] != lane_out[l].size())
        fail($sformatf("%s lane %0d: %0d of %0d records sent by cycle %0d", case_name, l,
                       out_ptr[l], lane_out[l].size(), last));
      if (late_on && stream_alive[0] && out_ptr[l] != lane_out[l].size())
        stream_alive[0] = 1'b0;
      if (late_on && stream_alive[1] && late_ptr[l] != lane_late[l].size())
        stream_alive[1] = 1'b0;
    end
    if (late_on && !streams_failed && !stream_alive[0] && !stream_alive[1])
      fail($sformatf("%s: neither expected stream was sent in full by cycle %0d", case_name, last));
  endtask

  // read the counters after a case; shift the next settings in on the way
  task automatic final_check(input chain_t next);
    chain_t seen;
    counts_t want;
    want = config_counts(cfg);
    if (late_on && !stream_alive[0])
      want = config_counts(cfg_late);
    ring_align();
    ring_read(next, seen);
    check_readback({case_name, " counters"}, seen, shadow_expected, want);
    want = chain_counts(seen);
    $display("case %s: %0d records in, %0d out, %0d cycles, counters read %0d %0d %0d %0d, %0d failed checks",
             case_name, n_in, n_out, cfg[15], want[0], want[1], want[2], want[3], errors - case_errors);
  endtask

  task automatic prepare_case(input settings_t s);
    ring_write(s);
    ring_idle(2);
    main_reset();
  endtask

  // plain list of cases, each from its own reset
  task automatic run_list(input string names [$]);
    settings_t sets [$];
    config_t c;
    real expected;
    expected = 1000.0;
    foreach (names[i]) begin
      load_config(names[i], c);
      sets.push_back(settings_from(c, 3));
      expected += case_ns(c) + 2.0 * RING_OP_NS;
    end
    arm_watchdog(expected);
    power_on();
    foreach (names[i]) begin
      load_case(names[i]);
      prepare_case(sets[i]);
      play_case(START_RESET, -1, BOUND_RELOAD);
      final_check(i + 1 < names.size() ? chain_t'(sets[i + 1]) : '0);
    end
  endtask

  // sustained workload and its figures
  task automatic run_workload();
    config_t c;
    real duration;
    real in_rate;
    real out_rate;
    load_config("workload", c);
    arm_watchdog(case_ns(c) + 2.0 * RING_OP_NS + 1000.0);
    power_on();
    load_case("workload");
    max_latency = -1;
    foreach (latency_count[i])
      latency_count[i] = 0;

    // the latency limit holds without backpressure, so every survivor lane stays ready
    for (int k = 0; k < n_ready; k++)
      if (ready_mem[k][3:0] != 4'hF)
        fail($sformatf("workload: ready.hex word %0d is %h, expected out_ready held high", k, ready_mem[k]));
    prepare_case(settings_from(cfg, 3));
    play_case(START_RESET, -1, BOUND_RELOAD);
    if ((cfg[17] == 0 && cfg[18] == 0) || cfg[18] < cfg[17]) begin
      fail("workload: config words 17 and 18 give no duplicate-free phase");
    end else begin
      duration = real'(cfg[18] - cfg[17] + 1) * 2.0 * period_ns;
      in_rate = real'(phase_in) / duration;
      out_rate = real'(phase_out) / duration;
      $display("FIGURE in_gsps %0.4f", in_rate);
      $display("FIGURE out_gsps %0.4f", out_rate);
      $display("FIGURE evict_latency_cycles %0d", max_latency);
      $display("workload: beats %0d to %0d, %0d records accepted and %0d sent in %0.1f ns",
               cfg[17], cfg[18], phase_in, phase_out, duration);
      if (in_rate < 1.6 - 1.0e-9)
        fail($sformatf("workload: in_gsps %0.4f, expected at least 1.6", in_rate));
      if (out_rate < 1.6 - 1.0e-9)
        fail($sformatf("workload: out_gsps %0.4f, expected at least 1.6", out_rate));
    end
    print_latency("workload");
    if (max_latency < 0)
      fail("workload: no transfer, so no eviction latency");
    else if (max_latency > 5)
      fail($sformatf("workload: a survivor first valid %0d cycles after its eviction, limit 5", max_latency));
    final_check('0);
  endtask

  // ring: second settings set during traffic, reads in traffic
  task automatic ring_traffic_script(input settings_t first, input settings_t second, input bit preloaded);
    counts_t final_counts;
    counts_t previous;
    chain_t seen;
    int x;
    int q;
    int beat;
    int best;
    real t_x;
    real t_end;
    real t_update;
    final_counts = config_counts(cfg);
    previous = '{0, 0, 0, 0};
    x = int'(cfg[19]);
    q = int'(cfg[28]);
    wait (case_running);
    t_x = cycle0_time + 2.0 * real'(x) * period_ns;
    t_end = cycle0_time + real'(cfg[15]) * period_ns;

    // ring edge whose update is copied nearest to E_x: sync, detect, then the next E edge
    best = 1 << 30;
    t_update = 0.0;
    beat = 0;
    for (int m = -8; m <= 8; m++) begin
      real t;
      int n;
      int b;
      t = next_ring_posedge(t_x) + real'(m) * RING_PERIOD;
      n = int'($floor((t - period_ns / 2.0) / period_ns)) + 1 + 2;
      if ((n - cycle0_edge) % 2 != 0)
        n++;
      b = (n - cycle0_edge) / 2;
      if ((b > x ? b - x : x - b) < best) begin
        best = b > x ? b - x : x - b;
        t_update = t;
        beat = b;
      end
    end
    if (beat - 1 < x - q || beat + 1 > x + q)
      fail($sformatf("ring_traffic: quiet window %0d..%0d too narrow for the ring edge grid (copy near beat %0d)",
                     x - q, x + q, beat));

    // first read in traffic, which leaves the second set in the chain
    ring_align();
    if (!preloaded) begin
      while ($realtime + RING_OP_NS + 3.0 * RING_PERIOD < t_update)
        ring_idle(1);
      ring_read(chain_t'(second), seen);
      check_running("ring_traffic read before the update", seen, first, previous, final_counts);
    end

    // update so that the copy lands in the quiet window
    if (next_ring_posedge($realtime) > t_update)
      fail("ring_traffic: the ring was busy when the update was due");
    while (next_ring_posedge($realtime) < t_update - 1.0e-3)
      ring_idle(1);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    shadow_expected = second;
    $display("ring_traffic: ring_update at %0.3f ns, copy expected near beat %0d, quiet window %0d..%0d",
             last_update_time, beat, x - q, x + q);

    // capture in traffic after the update; the shift may outlast the case
    ring_idle(2);
    if (next_ring_posedge($realtime) < t_end) begin
      ring_read(chain_t'(second), seen);
      check_running("ring_traffic capture after the update", seen, second, previous, final_counts);
    end else begin
      fail("ring_traffic: the case ends before a capture in traffic after the update");
    end
  endtask

  bit copy_edge_ahead_of_o = 1'b0;

  task automatic run_ring();
    config_t c;
    settings_t first;
    settings_t second;
    chain_t seen;
    chain_t pattern;
    chain_t expected_chain;
    chain_t other;
    counts_t counts;
    logic [237:0] bits;
    bit preloaded;
    config_t copy;
    load_config("ring_traffic", c);
    load_config("copy_edge", copy);
    arm_watchdog(case_ns(c) + 24.0 * RING_OP_NS + 1000.0 + 2.0 * (case_ns(copy) + 4.0 * RING_OP_NS));
    power_on();
    load_case("ring_traffic");
    first = settings_from(cfg, 3);
    second = settings_from(cfg, 20);
    if (cfg[19] == 0)
      fail("ring_traffic: config word 19 gives no second settings set");
    // A case too short for a whole shift before its update gets the second set shifted in beforehand.
    preloaded = 2.0 * real'(cfg[19]) * period_ns < RING_OP_NS + 10.0 * RING_PERIOD;
    ring_write(first);
    if (preloaded) begin
      ring_shift_chain(chain_t'(second), seen);
      $display("ring_traffic: beat %0d comes too soon for a shift in traffic, second set shifted in before",
               cfg[19]);
    end
    ring_idle(2);
    main_reset();
    fork
      play_case(START_RESET, -1, BOUND_RELOAD);
      ring_traffic_script(first, second, preloaded);
    join
    final_check('1);
    counts = config_counts(cfg);

    // shifting from edge 1 after ring_rst_n rises: edges 1 to 3 ignored, edge 4 accepted
    ring_align();
    ring_rst_n = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      ring_idle(1);
      if (i >= 4 && ring_out !== 1'b0)
        fail($sformatf("ring_out %b after %0d ring edges in reset, expected 0", ring_out, i));
    end
    ring_rst_n = 1'b1;
    shadow_expected = DEFAULTS;
    bits = {random_chain(), 3'b000};
    bits[3] = 1'b1;
    bits[4] = 1'b1;
    for (int e = 1; e <= 237; e++) begin
      if (e <= 4 && ring_out !== 1'b0)
        fail($sformatf("ring_out %b before ring edge %0d after reset, expected 0", ring_out, e));
      ring_step(1'b1, bits[e], 1'b0, 1'b0);
    end
    expected_chain = bits[237:3];
    expected_chain[0] = 1'b0;
    ring_shift_chain('0, seen);
    if (seen != expected_chain) begin
      if (seen == bits[237:3])
        fail("ring: a shift at ring edge 3 after reset was accepted, expected it to be ignored");
      else
        fail($sformatf("ring: chain after shifting from edge 1 is %h, expected %h (first accepted edge 4)",
                       seen, expected_chain));
    end

    // a capture at edge 3 is ignored
    ring_reset();
    ring_idle(2);
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle(8);
    ring_shift_chain('0, seen);
    if (seen != '0)
      fail($sformatf("ring: a capture at ring edge 3 after reset was answered: chain %h", seen));

    // an update at edge 3 is ignored
    ring_reset();
    ring_idle(2);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle(2);
    ring_read('0, seen);
    check_readback("ring update at edge 3", seen, DEFAULTS, counts);

    // a capture at edge 4 is answered
    ring_reset();
    ring_idle(3);
    ring_read('0, seen);
    check_readback("ring capture at edge 4", seen, DEFAULTS, counts);

    // an update at edge 4 is taken (the chain is 0 after reset)
    ring_reset();
    ring_idle(3);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    shadow_expected = '0;
    ring_idle(2);
    pattern = random_chain();
    ring_read(pattern, seen);
    check_readback("ring update at edge 4", seen, '0, counts);

    // a capture cancelled by a shift right after it
    other = random_chain();
    ring_align();
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_shift_chain(other, seen);
    if (seen != pattern)
      fail($sformatf("ring: a capture cancelled by ring_shift changed the chain: shifted out %h, expected %h",
                     seen, pattern));
    ring_read(chain_t'(ALT_A), seen);
    check_readback("ring capture after a cancelled one", seen, shadow_expected, counts);

    // a capture cancelled by an update at the next edge
    ring_align();
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    shadow_expected = ALT_A;
    ring_idle(CAPTURE_WAIT);
    ring_shift_chain(chain_t'(ALT_A), seen);
    if (seen != chain_t'(ALT_A))
      fail($sformatf("ring: a capture cancelled by ring_update changed the chain: shifted out %h, expected %h",
                     seen, chain_t'(ALT_A)));
    ring_read(chain_t'(ALT_A), seen);
    check_readback("ring capture after one cancelled by an update", seen, shadow_expected, counts);

    // ring_shift and ring_update at one edge: the shadow takes the chain before the shift
    pattern = chain_model;
    ring_align();
    ring_step(1'b1, 1'b1, 1'b1, 1'b0);
    shadow_expected = pattern[SETTINGS_BITS-1:0];
    other = random_chain();
    ring_shift_chain(other, seen);
    expected_chain = {1'b1, pattern[CHAIN_BITS-1:1]};
    if (seen != expected_chain)
      fail($sformatf("ring: chain after shift and update at one edge is %h, expected %h", seen, expected_chain));
    ring_read(other, seen);
    check_readback("ring shift and update at one edge", seen, shadow_expected, counts);

    // a second capture while one is outstanding is ignored
    ring_align();
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle(1);
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    ring_idle(1);
    ring_shift_chain('0, seen);
    check_readback("ring capture while one is outstanding", seen, shadow_expected, counts);
    ring_read('0, seen);
    check_readback("ring capture after the ignored one", seen, shadow_expected, counts);

    // settings copy with the synchronized toggle ahead of an E edge, then ahead of an O edge
    copy_edge_ahead_of_o = 1'b0;
    for (int shift = 0; shift < 2; shift++)
      copy_edge_trial(shift);
    if (!copy_edge_ahead_of_o)
      fail("copy_edge: no trial had the synchronized update toggle ahead of an O edge");
  endtask

  // Play copy_edge with one update whose copy belongs at E(x). The late stream allows the copy at
  // E(x+1), as the synchronizer can give in silicon.
  task automatic copy_edge_trial(input int shift);
    settings_t first;
    settings_t second;
    chain_t seen;
    real accept_edge;
    real update_edge;
    real copy_edge;
    real start;
    int x;
    int parity;
    string edge_kind;
    load_case("copy_edge");
    load_late("copy_edge_late");
    first = settings_from(cfg, 3);
    second = settings_from(cfg, 20);
    x = int'(cfg[19]);
    if (cfg_late[19] != cfg[19] + 1 || settings_from(cfg_late, 20) != second)
      fail("copy_edge_late: its copy is not one beat after that of copy_edge");

    // old settings in the shadow, new ones waiting in the chain
    ring_write(first);
    ring_shift_chain(chain_t'(second), seen);
    ring_idle(2);

    // one more reset cycle moves the beat phase by one edge against the ring edges
    @(negedge clk);
    rst_n = 1'b0;
    repeat (main_reset_cycles() + shift)
      @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_ready(BOUND_RELOAD);
    accept_edge = $realtime + period_ns / 2.0;

    // copy at the first E edge from c+2 on, where c is the first clk edge after the update
    update_edge = next_ring_posedge($realtime + 2.0 * real'(x) * period_ns + 12.0 * period_ns);
    copy_edge = ($floor((update_edge - period_ns / 2.0) / period_ns) + 3.0) * period_ns + period_ns / 2.0;
    parity = int'($floor((copy_edge - accept_edge) / period_ns + 0.5)) % 2;
    if (parity != 0) begin
      copy_edge += period_ns;
      copy_edge_ahead_of_o = 1'b1;
    end
    start = copy_edge - 2.0 * real'(x) * period_ns;
    edge_kind = (parity != 0) ? "O" : "E";
    $display("copy_edge: ring_update at %0.3f ns, synchronized toggle ahead of an %s edge, copy due at E(%0d)",
             update_edge, edge_kind, x);
    if (start - 3.25 * period_ns <= $realtime)
      fail("copy_edge: the case cannot start early enough for the update");

    fork
      begin
        #(start - 3.25 * period_ns - $realtime);
        play_case(START_FREE, -1, BOUND_NONE);
      end
      begin
        ring_align();
        while (next_ring_posedge($realtime) < update_edge - 1.0e-3)
          ring_idle(1);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        shadow_expected = second;
      end
    join
    if (cycle0_time < start - 1.0e-3 || cycle0_time > start + 1.0e-3)
      fail($sformatf("copy_edge: cycle 0 at %0.3f ns, expected %0.3f ns", cycle0_time, start));
    if (stream_alive[0] && stream_alive[1])
      $display("copy_edge: transfers fit the copy at beat %0d and at beat %0d", x, x + 1);
    else if (stream_alive[0] || stream_alive[1])
      $display("copy_edge: transfers fit the copy at beat %0d", stream_alive[0] ? x : x + 1);
    final_check(chain_t'(first));
    late_on = 1'b0;
  endtask

  // ring update trial around a main release; the update is sampled at ring edge (4 + offset)
  int ring_mark = -1;

  task automatic release_with_update(input int offset);
    ring_mark = -1;
    fork
      begin
        ring_align();
        ring_busy = 1'b1;
        for (int m = 0; m <= (offset > 0 ? 4 + offset : 4); m++) begin
          ring_mark = m;
          ring_step(1'b0, 1'b0, m == 4 + offset, 1'b0);
        end
        ring_busy = 1'b0;
      end
      begin
        wait (ring_mark == 3);
        main_reset();
      end
    join_any
  endtask

  task automatic run_reset_main();
    config_t config_before;
    config_t config_after;
    config_t config_order;
    settings_t setting_before;
    settings_t setting_after;
    chain_t seen;
    chain_t pattern;
    int stage;
    int f;
    load_config("reset_before", config_before);
    load_config("reset_after", config_after);
    setting_before = settings_from(config_before, 3);
    setting_after = settings_from(config_after, 3);
    load_config("reset_order", config_order);
    arm_watchdog(2.0 * case_ns(config_before) + 10.0 * case_ns(config_after) + 20.0 * RING_OP_NS + 2000.0
                 + 36.0 * (RING_OP_NS + 400.0 * period_ns) + 11.0 * (3.0 * RING_OP_NS + case_ns(config_order))
                 + 6000.0 * period_ns + case_ns(config_order) + 2.0 * RING_OP_NS);
    power_on();

    // rst_n falls in the E cycle, then in the O cycle of a beat
    for (int trial = 0; trial < 2; trial++) begin
      load_case("reset_before");
      prepare_case(setting_before);
      f = (int'(cfg[15]) / 2) / 2 * 2 + trial;
      play_case(START_RESET, f, BOUND_RELOAD);
      repeat (main_reset_cycles() - 3)
        @(negedge clk);
      if (setting_after != setting_before)
        ring_write(setting_after);
      rst_n = 1'b1;
      release_time = $realtime;
      load_case("reset_after");
      play_case(START_RESET, -1, BOUND_RELOAD);
      final_check(chain_t'(setting_after));
    end

    // a ring update in each ring cycle from three before the release to three after
    for (int offset = -3; offset <= 3; offset++) begin
      release_with_update(offset);
      play_case(START_RESET, -1, BOUND_RELOAD);
      $display("reset_main: ring update %0d ring cycles from the release", offset);
      final_check(chain_t'(setting_after));
    end

    // a capture during reset that is not cancelled is answered with cleared counters
    stage = 0;
    pattern = random_chain();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        wait (stage == 1);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        #(6.0 * period_ns);
        ring_align();
        ring_read(pattern, seen);
        check_readback("capture during main reset", seen, shadow_expected, '{0, 0, 0, 0});
        stage = 1;
      end
    join
    wait_ready(BOUND_RELOAD);

    // a capture during reset cancelled by shifting in new settings, with rst_n rising mid-shift
    stage = 0;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        wait (stage == 1);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        #(6.0 * period_ns);
        ring_align();
        ring_step(1'b0, 1'b0, 1'b0, 1'b1);
        for (int i = 0; i < CHAIN_BITS; i++) begin
          seen[i] = ring_out;
          ring_step(1'b1, i < SETTINGS_BITS ? ALT_B[i] : 1'b0, 1'b0, 1'b0);
          if (i == 120)
            stage = 1;
        end
        chain_model = chain_t'(ALT_B);
        chain_known = 1'b1;
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        shadow_expected = ALT_B;
      end
    join
    if (seen != pattern)
      fail($sformatf("capture cancelled during main reset changed the chain: shifted out %h, expected %h",
                     seen, pattern));
    wait_ready(BOUND_NONE);
    ring_read(chain_t'(ALT_C), seen);
    check_readback("capture after the cancelled one", seen, ALT_B, '{0, 0, 0, 0});

    // a second settings set updated at the release is the one read back
    release_with_update(0);
    wait_ready(BOUND_RELOAD);
    shadow_expected = ALT_C;
    ring_align();
    ring_read('0, seen);
    check_readback("second settings set updated at the release", seen, ALT_C, '{0, 0, 0, 0});

    // rst_n in each clk cycle of the capture, update and reload handshakes
    main_reset_in_capture();
    main_reset_in_update();
    main_reset_in_reload();
  endtask

  // main reset at its minimum length from a clk falling edge, so that F is edge f
  task automatic main_reset_at(input int f);
    wait_until(edge_time(f) - period_ns / 2.0);
    rst_n = 1'b0;
    repeat (main_reset_cycles())
      @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // random traffic under the default settings, then drained, so that the counters follow from the ports
  task automatic counted_traffic(output counts_t want);
    random_traffic(60, 1'b0);
    in_valid = '0;
    out_ready = 4'hF;
    repeat (120)
      @(negedge clk);
    want = '{port_accepted, 0, port_accepted - port_sent, port_sent};
  endtask

  // rst_n falling in each clk cycle from six before c, the first clk edge after the capture edge r, until F+3
  // is past the answer at r+3
  task automatic main_reset_in_capture();
    counts_t want;
    counts_t got;
    chain_t seen;
    real r;
    int c;
    int k;
    counts_t none;
    bit zero;
    bit full;
    string label;
    string text;
    string expected;
    none = '{0, 0, 0, 0};
    ring_write(DEFAULTS);
    wait_ready(BOUND_NONE);
    k = -6;
    forever begin
      counted_traffic(want);
      ring_align();
      r = next_ring_posedge($realtime) + RING_PERIOD;
      c = edge_after(r);
      if (edge_time(c + k + 3) > r + 3.0 * RING_PERIOD + 2.0 * period_ns)
        break;
      fork
        begin
          ring_idle(1);
          ring_step(1'b0, 1'b0, 1'b0, 1'b1);
          ring_idle(CAPTURE_WAIT);
          ring_shift_chain('0, seen);
        end
        main_reset_at(c + k);
      join
      got = chain_counts(seen);
      zero = got == none;
      full = got == want;
      label = $sformatf("rst_n at F = c%s in a capture", signed_text(k));
      text = $sformatf("%0d %0d %0d %0d", got[0], got[1], got[2], got[3]);
      expected = $sformatf("%0d %0d %0d %0d", want[0], want[1], want[2], want[3]);
      if (seen[SETTINGS_BITS-1:0] != DEFAULTS)
        fail($sformatf("%s: settings read back %s, expected the defaults", label,
                       settings_text(seen[SETTINGS_BITS-1:0])));

      // cleared before the snapshot at c+2 gives zeros; cleared after the answer gives the counts
      if (!zero && !full)
        fail($sformatf("%s: counters %s, expected %s or zero", label, text, expected));
      else if (k + 3 < 2 && !zero)
        fail($sformatf("%s: counters %s, expected zero", label, text));
      else if (edge_time(c + k + 3) > r + 3.0 * RING_PERIOD && !full)
        fail($sformatf("%s: counters zero, expected %s", label, expected));
      else
        $display("%s: answered with counters %s", label, text);
      wait_ready(BOUND_NONE);
      k++;
    end
  endtask

  // rst_n falling in each clk cycle around an update from ALT_A to the defaults; reset_order then checks
  // that the main domain starts with the defaults
  task automatic main_reset_in_update();
    chain_t seen;
    real r;
    int c;
    for (int k = -6; k <= 4; k++) begin
      ring_write(ALT_A);
      ring_idle(2);
      ring_shift_chain(chain_t'(DEFAULTS), seen);
      ring_align();
      r = next_ring_posedge($realtime) + RING_PERIOD;
      c = edge_after(r);
      load_case("reset_order");
      fork
        begin
          ring_idle(1);
          ring_step(1'b0, 1'b0, 1'b1, 1'b0);
          shadow_expected = DEFAULTS;
        end
        main_reset_at(c + k);
        begin
          wait_until(edge_time(c + k));
          repeat (4)
            @(negedge clk);
          play_case(START_RESET, -1, BOUND_RELOAD);
        end
      join
      $display("rst_n at F = c%s in an update: reset_order played under the new settings", signed_text(k));
      final_check(chain_t'(ALT_A));
    end
  endtask

  // rst_n falling again in each clk cycle from R+1 until the copy that answers the reload toggle set at R+3
  task automatic main_reset_in_reload();
    int release_edge_no;
    int last;
    for (int k = 1; ; k++) begin
      main_reset();
      release_edge_no = edge_after(release_time);
      last = edge_after(next_ring_posedge(edge_time(release_edge_no + 3)) + 2.0 * RING_PERIOD) + 4;
      if (release_edge_no + k > last) begin
        wait_ready(BOUND_RELOAD);
        break;
      end
      main_reset_at(release_edge_no + k);
      wait_ready(BOUND_NONE);
      check_reload_rise($sformatf("rst_n again at R+%0d of the reload", k), edge_after($realtime - period_ns),
                        1.0e9, 1'b1);
    end
    load_case("reset_order");
    prepare_case(settings_from(cfg, 3));
    play_case(START_RESET, -1, BOUND_RELOAD);
    final_check('0);
  endtask

  task automatic run_reset_ring();
    config_t c;
    settings_t setting;
    chain_t seen;
    counts_t previous;
    counts_t counts;
    load_config("reset_after", c);
    arm_watchdog(3.0 * case_ns(c) + 22.0 * RING_OP_NS + 2000.0 + 16.0 * (2.0 * RING_OP_NS + case_ns(c)));
    power_on();
    load_case("reset_after");
    setting = settings_from(cfg, 3);
    if (setting != DEFAULTS)
      fail($sformatf("reset_after is not made with the default settings: %s", settings_text(setting)));

    // ring reset alone in mid-traffic, then an access at edge 4
    prepare_case(setting);
    previous = '{0, 0, 0, 0};
    fork
      play_case(START_RESET, -1, BOUND_RELOAD);
      begin
        wait (case_running);
        wait (case_cycle >= int'(cfg[15]) / 4);
        ring_reset();
        ring_idle(3);
        if (next_ring_posedge($realtime) < cycle0_time + real'(cfg[15]) * period_ns) begin
          ring_read(chain_t'(ALT_A), seen);
          check_running("reset_after capture at ring edge 4 after the ring reset", seen, DEFAULTS, previous,
                        config_counts(cfg));
        end else begin
          fail("reset_ring: the case ends before ring edge 4 after the ring reset");
        end
      end
    join
    final_check(chain_t'(ALT_A));

    // a ring reset after an odd, then an even number of updates brings the defaults back
    for (int updates = 1; updates <= 2; updates++) begin
      main_reset();
      wait_ready(BOUND_RELOAD);
      ring_write(ALT_A);
      ring_idle(4);
      if (updates == 2) begin
        ring_write(ALT_C);
        ring_idle(4);
      end
      ring_reset();
      ring_idle(3);
      ring_read('0, seen);
      check_readback($sformatf("ring reset after %0d updates", updates), seen, DEFAULTS, '{0, 0, 0, 0});
      play_case(START_FREE, -1, BOUND_NONE);
      $display("reset_ring: case played under the defaults after a ring reset that followed %0d updates", updates);
      final_check(updates == 1 ? chain_t'(ALT_A) : '0);
    end

    // a ring reset in each ring cycle of a capture handshake
    counts = config_counts(cfg);
    for (int k = 0; k <= 5; k++) begin
      ring_align();
      for (int j = 0; j <= k; j++) begin
        if (j == k)
          ring_rst_n = 1'b0;
        ring_step(1'b0, 1'b0, 1'b0, j == 0);
      end
      repeat (7)
        @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_release_time = $realtime;
      chain_model = '0;
      chain_known = 1'b1;
      shadow_expected = DEFAULTS;
      ring_idle(3);
      ring_read('0, seen);
      check_readback($sformatf("capture after a ring reset %0d ring cycles into a capture", k), seen, DEFAULTS,
                     counts);
    end

    // ring_rst_n in each ring cycle of the update and reload handshakes
    ring_reset_in_update();
    ring_reset_in_reload();
  endtask

  // ring reset at its minimum length, first sampled low at ring edge g
  task automatic ring_reset_at(input real g);
    wait_until(g - RING_PERIOD / 2.0);
    ring_rst_n = 1'b0;
    wait_until(g + 7.5 * RING_PERIOD);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // play reset_order on a fresh main domain once the boot flip has been copied
  task automatic play_after_boot(input string label);
    chain_model = '0;
    chain_known = 1'b1;
    shadow_expected = DEFAULTS;
    ring_align();
    ring_idle(5);
    load_case("reset_order");
    play_case(START_FREE, -1, BOUND_NONE);
    $display("%s: reset_order played under the defaults", label);
  endtask

  // ring reset first sampled low from four ring edges before an update of ALT_A to three after it
  task automatic ring_reset_in_update();
    chain_t seen;
    real r;
    for (int k = -4; k <= 3; k++) begin
      main_reset();
      wait_ready(BOUND_RELOAD);
      ring_align();
      ring_shift_chain(chain_t'(ALT_A), seen);
      r = next_ring_posedge($realtime) + 5.0 * RING_PERIOD;
      fork
        begin
          ring_idle(5);
          ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        end
        ring_reset_at(r + real'(k) * RING_PERIOD);
      join
      play_after_boot($sformatf("ring_rst_n at G = r%s of an update", signed_text(k)));
    end
    final_check('0);
  endtask

  // ring reset first sampled low from two ring edges before r1, the first ring edge after the reload toggle
  // flips at R+3, to four after it, with ALT_A in the shadow
  task automatic ring_reset_in_reload();
    real fall;
    real r1;
    real g;
    int rise;
    string label;
    for (int k = -2; k <= 4; k++) begin
      ring_write(ALT_A);
      ring_idle(2);
      @(negedge clk);
      fall = $realtime;
      r1 = next_ring_posedge(edge_time(edge_after(fall + real'(main_reset_cycles()) * period_ns) + 3));
      g = r1 + real'(k) * RING_PERIOD;
      label = $sformatf("ring_rst_n at G = r1%s of a reload", signed_text(k));
      fork
        begin
          rst_n = 1'b0;
          repeat (main_reset_cycles())
            @(negedge clk);
          rst_n = 1'b1;
          release_time = $realtime;
        end
        ring_reset_at(g);
        begin
          repeat (2)
            @(negedge clk);
          wait (rst_n);
          wait_ready(BOUND_NONE);
          rise = edge_after($realtime - period_ns);
        end
      join

      // Once the ring ignores the answer to the cleared reload toggle, this is a reset of both, main first.
      if (ring_ignores(clear_answer()))
        check_boot_rise(label, rise);
      else
        check_reload_rise(label, rise, g + 3.0 * RING_PERIOD, 1'b0);
      play_after_boot(label);
    end
    final_check('0);
  endtask

  // random state: traffic and ring commands without a model
  bit ring_random_on = 1'b0;

  function automatic logic [255:0] random_record();
    logic [255:0] r;
    r = junk();
    for (int l = 0; l < 6; l++)
      r[208 + 7*l +: 7] = 7'(rnd() % 4);
    r[207:192] = 16'(rnd() % 4096);
    return r;
  endfunction

  bit ring_random_updates = 1'b1;

  task automatic ring_random();
    int r;
    chain_known = 1'b0;
    while (ring_random_on) begin
      r = int'(rnd() % 100);
      if (r < 40)
        ring_step(1'b1, rnd() % 2 == 1, 1'b0, 1'b0);
      else if (r < 46)
        ring_step(1'b0, 1'b0, 1'b0, 1'b1);
      else if (r < 50 && ring_random_updates)
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
      else if (r < 53 && ring_random_updates)
        ring_step(1'b1, rnd() % 2 == 1, 1'b1, 1'b1);
      else
        ring_idle(1);
    end
    chain_known = 1'b0;
  endtask

  logic [3:0] ready_mask = 4'hF;

  task automatic random_traffic(input int cycles, input bit ready_high);
    bit taken [LANES];
    for (int l = 0; l < LANES; l++)
      taken[l] = 1'b0;
    idle_check = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (taken[l]) begin
          in_valid[l] = 1'b0;
          taken[l] = 1'b0;
        end
        if (!in_valid[l] && rnd() % 3 != 0) begin
          in_valid[l] = 1'b1;
          in_data[256*l +: 256] = random_record();
        end
        if (in_valid[l] && in_ready[l])
          taken[l] = 1'b1;
      end
      out_ready = (ready_high ? 4'hF : 4'(rnd())) & ready_mask;
    end
  endtask

  task automatic run_reset_both(input int seed);
    config_t c;
    real expected;
    real first_edge;
    int cycles;
    load_config("reset_after", c);
    if (settings_from(c, 3) != DEFAULTS)
      fail("reset_after is not made with the default settings");
    expected = 1000.0 + 4.0 * RING_OP_NS;
    for (int it = 0; it < 8; it++)
      expected += case_ns(c) + 1800.0 * period_ns + RING_OP_NS + 200.0;
    expected += 11.0 * (3.0 * RING_OP_NS + 1200.0 * period_ns + case_ns(c));
    arm_watchdog(expected);

    // power-on from the simulator's start state, rst_n released 6 ring cycles before ring_rst_n
    order_release("power-on", MAIN_FIRST, 6);

    for (int it = 0; it < 8; it++) begin
      cycles = 200 + int'(rnd() % 1200);
      ring_random_on = 1'b1;
      fork
        ring_random();
      join_none
      random_traffic(cycles, 1'b0);

      // step the phase of the reset against ring_clk from one trial to the next
      @(negedge ring_clk);
      repeat ((it + seed) % 8 + 1)
        @(negedge clk);

      // both resets at their minimum length, from one clk falling edge
      ring_random_on = 1'b0;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      out_ready = 4'hF;
      first_edge = next_ring_posedge($realtime);
      fork
        begin
          #(8.0 * RING_PERIOD);
          ring_rst_n = 1'b1;
          ring_release_time = $realtime;
        end
      join_none
      repeat (main_reset_cycles())
        @(negedge clk);
      rst_n = 1'b1;
      release_time = $realtime;
      $display("reset_both: both resets after %0d cycles of random traffic, ring phase %0.3f ns", cycles,
               first_edge - ($realtime - 8.0 * period_ns));

      load_case("reset_after");
      play_case(START_RESET, -1, BOUND_NONE);
      check_boot_rise($sformatf("reset_both trial %0d", it), cycle0_edge - 1);
      chain_model = '0;
      chain_known = 1'b1;
      shadow_expected = DEFAULTS;
      final_check('0);
    end

    // each reset released first, from a random state, with the update toggle at 0 and at 1
    for (int order = MAIN_FIRST; order <= RING_FIRST; order++)
      for (int gap = 3; gap <= 6; gap += 3)
        for (int updates = 1; updates <= 2; updates++) begin
          string first;
          first = "rst_n";
          if (order == RING_FIRST)
            first = "ring_rst_n";
          random_start(updates, 200 + int'(rnd() % 600));
          order_release($sformatf("%s first by %0d ring cycles, update toggle %0d", first, gap, updates % 2 == 0),
                        order, gap);
        end

    // each reset alone at its minimum length, from a random state
    main_alone_trial();
    ring_alone_trial();
    run_test_mode();
  endtask

  function automatic string signed_text(int k);
    if (k < 0)
      return $sformatf("%0d", k);
    return $sformatf("+%0d", k);
  endfunction

  // clk edge k rises at edge_time(k), counted from the last change of the clk period
  function automatic real edge_time(int k);
    return edge_zero_ns + real'(k) * period_ns;
  endfunction

  function automatic int edge_after(real t);
    return int'($floor((t - edge_zero_ns) / period_ns + 1.0e-6)) + 1;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Both resets, rst_n released first: the copy follows the boot flip at ring edge 4, and in the RTL it is
  // made at the first accept edge from c+2 on, where c is the first clk edge after ring edge 4.
  function automatic void check_boot_rise(string label, int rise);
    int release_edge_no;
    int c;
    int copy;
    real boot;
    release_edge_no = edge_after(release_time);
    boot = next_ring_posedge(ring_release_time) + 3.0 * RING_PERIOD;
    c = edge_after(boot);
    copy = (c + 2 > release_edge_no + 4) ? c + 2 : release_edge_no + 4;
    if ((copy - release_edge_no) % 2 != 0)
      copy++;
    if (rise < copy + 1)
      fail($sformatf("%s: in_ready rose at edge R+%0d, before ring edge 4 at %0.3f ns and its copy (due at R+%0d)",
                     label, rise - release_edge_no, boot, copy + 1 - release_edge_no));
    else if (rise > copy + 1)
      fail($sformatf("%s: in_ready rose at edge R+%0d, expected R+%0d after ring edge 4 at %0.3f ns",
                     label, rise - release_edge_no, copy + 1 - release_edge_no, boot));
    else
      $display("%s: in_ready rose at edge R+%0d, after the copy that follows ring edge 4", label,
               rise - release_edge_no);
  endfunction

  // earliest ring edge that can answer the reload toggle cleared at F+3, one edge early to be safe
  function automatic real clear_answer();
    return next_ring_posedge(edge_time(reset_edge + 3)) + RING_PERIOD;
  endfunction

  // The ring ignores reload requests from the second edge that samples ring_rst_n low until it is out of reset.
  function automatic bit ring_ignores(real t);
    return ring_low_time + RING_PERIOD <= t && t <= next_ring_posedge(ring_release_time) + 3.0 * RING_PERIOD;
  endfunction

  // rst_n released with the ring running: no rise before the first update toggle change that can follow the
  // release (reload answer, boot flip, ring reset entry, or the answer to the reload toggle cleared at F+3)
  function automatic void check_reload_rise(string label, int rise, real ring_entry, bit within_60);
    int release_edge_no;
    int c;
    real trigger;
    real boot;
    real cleared;
    release_edge_no = edge_after(release_time);
    trigger = next_ring_posedge(edge_time(release_edge_no + 3)) + RING_PERIOD;
    boot = next_ring_posedge(ring_release_time) + 3.0 * RING_PERIOD;
    if (boot > release_time && boot < trigger)
      trigger = boot;
    if (ring_entry < trigger)
      trigger = ring_entry;
    cleared = clear_answer();
    if (!ring_ignores(cleared) && cleared < trigger)
      trigger = cleared;
    c = edge_after(trigger);
    if (rise < c + 3)
      fail($sformatf("%s: in_ready rose at edge R+%0d, before any settings copy (earliest R+%0d)", label,
                     rise - release_edge_no, c + 3 - release_edge_no));
    else if (within_60 && edge_time(rise) - edge_time(release_edge_no) > 60.0)
      fail($sformatf("%s: in_ready rose at edge R+%0d, more than 60 ns after R", label, rise - release_edge_no));
    else
      $display("%s: in_ready rose at edge R+%0d", label, rise - release_edge_no);
  endfunction

  // hold the first record of every lane of the loaded case
  task automatic hold_first_records();
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] = 1'b1;
      in_data[256*l +: 256] = in_record(lane_in[l][0]);
    end
  endtask

  // random state: settings from random data, a random chain, traffic with random stalls
  task automatic random_start(input int updates, input int cycles);
    chain_t data;
    ring_reset();
    ring_idle(4);

    // The boot flip leaves the update toggle at 1, and each update flips it.
    for (int u = 0; u < updates; u++) begin
      data = random_chain();
      ring_write(data[SETTINGS_BITS-1:0]);
      ring_idle(2);
    end
    ring_random_updates = 1'b0;
    ring_random_on = 1'b1;
    fork
      ring_random();
    join_none
    random_traffic(cycles, 1'b0);
    @(negedge ring_clk);
    repeat (int'(rnd() % 8) + 1)
      @(negedge clk);
    ring_random_on = 1'b0;
    ring_random_updates = 1'b1;
  endtask

  // Both resets fall at one clk falling edge with reset_order's first records held on every lane.
  // ring_rst_n is held for its minimum of 8 ring cycles, and rst_n is released gap ring cycles before or
  // after it, for at least its own minimum.
  task automatic order_release(input string label, input int order, input int gap);
    real fall;
    real first_low;
    real ring_free;
    real main_free;
    chain_t seen;
    load_case("reset_order");
    hold_first_records();
    out_ready = 4'hF;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fall = $realtime;
    first_low = next_ring_posedge(fall);
    ring_free = first_low + 7.5 * RING_PERIOD;
    main_free = (order == MAIN_FIRST) ? ring_free - real'(gap) * RING_PERIOD : ring_free + real'(gap) * RING_PERIOD;
    $display("reset_both: %s", label);
    fork
      begin
        repeat (main_reset_cycles())
          @(negedge clk);
        while ($realtime < main_free)
          @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        // ring_out is 0 from G+3 on, through ring edge 4 after the release
        while ($realtime < ring_free - 1.0e-3) begin
          @(negedge ring_clk);
          if ($realtime > first_low + 3.0 * RING_PERIOD && ring_out !== 1'b0)
            fail($sformatf("%s: ring_out %b in ring reset, expected 0", label, ring_out));
        end
        ring_rst_n = 1'b1;
        ring_release_time = $realtime;
        chain_model = '0;
        chain_known = 1'b1;
        shadow_expected = DEFAULTS;
        for (int e = 1; e <= 3; e++) begin
          ring_idle(1);
          if (ring_out !== 1'b0)
            fail($sformatf("%s: ring_out %b after ring edge %0d, expected 0", label, ring_out, e));
        end

        // capture at ring edge 4: nothing can have been accepted before the settings copy
        ring_read('0, seen);
        check_readback({label, ", capture at ring edge 4"}, seen, DEFAULTS, '{0, 0, 0, 0});
      end
      begin
        repeat (4)
          @(negedge clk);
        play_case(START_RESET, -1, BOUND_NONE);
      end
    join
    if (order == MAIN_FIRST)
      check_boot_rise(label, cycle0_edge - 1);
    else
      check_reload_rise(label, cycle0_edge - 1, 1.0e9, 1'b1);
    final_check('0);
  endtask

  // rst_n alone at its minimum length in random traffic, reset_order's first records held on every lane
  task automatic main_alone_trial();
    random_start(0, 200 + int'(rnd() % 600));
    load_case("reset_order");
    hold_first_records();
    out_ready = 4'hF;
    rst_n = 1'b0;
    $display("reset_both: rst_n alone in random traffic");
    fork
      begin
        repeat (main_reset_cycles())
          @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        repeat (4)
          @(negedge clk);
        play_case(START_RESET, -1, BOUND_NONE);
      end
    join
    check_reload_rise("rst_n alone", cycle0_edge - 1, 1.0e9, 1'b1);
    final_check('0);
  endtask

  // ring_rst_n alone at its minimum length in random traffic: every lane stays offered in every beat, the
  // counters carry on, and the settings return to the defaults
  task automatic ring_alone_trial();
    chain_t seen;
    counts_t got;
    int accepted_before;
    int sent_before;
    int beats;
    bit ring_done;
    random_start(1, 200 + int'(rnd() % 600));
    $display("reset_both: ring_rst_n alone in random traffic");

    // let the waiting survivors leave, so that no bank can be full
    random_traffic(200, 1'b1);
    ring_done = 1'b0;
    beats = 0;
    fork
      random_traffic(int'((RING_OP_NS + 20.0 * RING_PERIOD) / period_ns), 1'b1);
      begin
        repeat (int'(rnd() % 8))
          @(negedge clk);
        accepted_before = port_accepted;
        sent_before = port_sent;
        ring_reset();
        ring_idle(3);
        ring_read('0, seen);
        got = chain_counts(seen);
        if (seen[SETTINGS_BITS-1:0] != DEFAULTS)
          fail($sformatf("ring_rst_n alone: settings read back %s, expected the defaults",
                         settings_text(seen[SETTINGS_BITS-1:0])));
        if (got[0] < accepted_before || got[0] > port_accepted || got[3] < sent_before || got[3] > port_sent)
          fail($sformatf("ring_rst_n alone: accepted %0d and sent %0d at ring edge 4, expected %0d to %0d and %0d to %0d",
                         got[0], got[3], accepted_before, port_accepted, sent_before, port_sent));
        ring_done = 1'b1;
      end
      while (!ring_done) begin
        @(negedge clk);
        if ((edge_no - release_edge) % 2 == 0) begin
          beats++;
          if (in_ready != 4'hF)
            fail($sformatf("ring_rst_n alone: in_ready %b in an accept cycle, expected 1111", in_ready));
        end
      end
    join
    $display("ring_rst_n alone: in_ready 1111 in all %0d accept cycles through the ring reset and its capture",
             beats);

    // drain, then the counters must match the transfers at the ports
    in_valid = '0;
    out_ready = 4'hF;
    repeat (200)
      @(negedge clk);
    ring_align();
    ring_read('0, seen);
    got = chain_counts(seen);
    if (got[0] != port_accepted || got[3] != port_sent || got[0] != got[1] + got[2] + got[3])
      fail($sformatf("ring_rst_n alone: counters %0d %0d %0d %0d after the drain, expected accepted %0d and sent %0d",
                     got[0], got[1], got[2], got[3], port_accepted, port_sent));
    else
      $display("ring_rst_n alone: counters after the drain match the ports: %0d accepted, %0d sent", got[0], got[3]);
  endtask

  // test_mode passes both reset pins straight through their synchronizers
  task automatic run_test_mode();
    chain_t seen;
    chain_t pattern;
    $display("test_mode: reset pins bypass the synchronizers");
    test_mode = 1'b1;

    // a ring reset clears the chain
    pattern = random_chain() | 235'b1;
    ring_align();
    ring_shift_chain(pattern, seen);
    ring_align();
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2)
      @(negedge ring_clk);
    ring_shift_chain('0, seen);
    if (seen != '0)
      fail($sformatf("test_mode: chain %h after a ring reset, expected 0", seen));
    ring_idle(4);

    // the main domain leaves reset and raises in_ready again
    main_reset();
    wait_ready(BOUND_NONE);

    // a pulse over one accept edge, then over one O edge, keeps in_ready low until a settings copy
    for (int kind = 0; kind < 2; kind++) begin
      string edge_kind;
      edge_kind = (kind == 0) ? "accept" : "O";
      wait_ready(BOUND_NONE);
      if (kind == 1)
        @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      release_time = $realtime;
      for (int i = 1; i <= 8; i++) begin
        @(negedge clk);
        if (in_ready != 4'b0)
          fail($sformatf("test_mode: in_ready %b at F+%0d after a pulse over one %s edge, expected 0000",
                         in_ready, i, edge_kind));
      end

      // The ring can miss a reload toggle this short, so an update makes sure of the copy.
      ring_write(shadow_expected);
      wait_ready(BOUND_NONE);
      $display("test_mode: in_ready back after a pulse over one %s edge", edge_kind);
    end
    test_mode = 1'b0;

    // back to a reset made through the synchronizers
    power_on();
    main_reset();
    wait_ready(BOUND_NONE);
  endtask

  // one capture at a random point of the traffic; its shift may outlast the case
  task automatic random_capture();
    counts_t previous;
    chain_t seen;
    real t_end;
    int span;
    previous = '{0, 0, 0, 0};
    wait (case_running);
    t_end = cycle0_time + real'(cfg[15]) * period_ns;
    ring_align();
    span = $rtoi((t_end - $realtime) / RING_PERIOD) - 1;
    if (span < 1)
      span = 1;
    ring_idle(int'(rnd() % span));
    if (next_ring_posedge($realtime) >= t_end)
      fail($sformatf("%s: no ring edge left in the traffic for a capture", case_name));
    ring_read(random_chain(), seen);
    check_running({case_name, " capture in traffic"}, seen, shadow_expected, previous, config_counts(cfg));
  endtask

  task automatic run_random(input int seed);
    config_t c;
    string name;
    name = $sformatf("random%0d", seed);
    load_config(name, c);
    arm_watchdog(3.0 * (case_ns(c) + 3.0 * RING_OP_NS) + 1000.0);
    power_on();
    load_case(name);
    for (int play = 0; play < 3; play++) begin
      prepare_case(settings_from(cfg, 3));
      fork
        play_case(START_RESET, -1, BOUND_RELOAD);
        random_capture();
      join
      final_check(chain_t'(settings_from(cfg, 3)));
    end
  endtask

  // Move clk to a new period at its next falling edge, with rising edges at phase + k * period. The low
  // phase in between is stretched, never cut short.
  task automatic clock_switch(input real new_period, input real phase, output real first_edge);
    real fall;
    @(posedge clk);
    fall = $realtime + period_ns / 2.0;
    first_edge = phase + new_period * $ceil((fall + new_period / 2.0 - phase) / new_period - 1.0e-6);
    clk_next_period = new_period;
    clk_restart_ns = first_edge;
    @(negedge clk);
    edge_zero_ns = first_edge - real'(edge_no) * new_period;
  endtask

  // offer a record on every lane, returning at the falling edge before the accept edge that takes them
  task automatic offer_group(input logic [255:0] records [LANES]);
    int waited;
    for (int l = 0; l < LANES; l++)
      in_data[256*l +: 256] = records[l];
    in_valid = 4'hF;
    waited = 0;
    while (in_ready != 4'hF) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("in_ready did not rise on every lane within %0d cycles", WAIT_LIMIT));
        return;
      end
    end
  endtask

  // Shift mode entered from busy traffic with no reset, left for both resets and a checked case. The trials
  // stop the traffic right after an accept edge and one cycle later, so that a group is in flight at either
  // phase of the beat when the clock gates open.
  localparam real SHIFT_PERIOD = 10.0;
  localparam int SHIFT_TRIALS = 4;

  task automatic run_shift(input int seed);
    config_t c;
    config_t order;
    settings_t s;
    string name;
    string label;
    real func_period;
    real first_edge;
    int cycles;
    int shifts;
    logic [255:0] group [LANES];
    name = (seed % 2 != 0) ? "random1" : "random2";
    load_config(name, c);
    load_config("reset_order", order);
    arm_watchdog(real'(SHIFT_TRIALS) * (3.0 * RING_OP_NS + 1100.0 * period_ns + 124.0 * SHIFT_PERIOD + case_ns(order))
                 + 2.0 * RING_OP_NS + case_ns(c) + 1000.0);
    func_period = period_ns;
    power_on();

    for (int trial = 0; trial < SHIFT_TRIALS; trial++) begin
      label = $sformatf("shift trial %0d", trial);

      // Random settings keep the free queues and the window busy: share_min 2 or 3 and cuts in the upper
      // half of random_record's chi-square range prune some records and keep most, and a drain_idle of 1 to 4
      // lets the drain run inside the shift.
      s[2:0] = 3'(2 + rnd() % 2);
      s[10:3] = 8'(1 + rnd() % 4);
      for (int i = 0; i < 6; i++)
        s[11 + 16*i +: 16] = 16'(2048 + rnd() % 2048);
      ring_write(s);
      ring_idle(2);
      $display("%s: settings %s written and updated", label, settings_text(s));

      // random traffic in steps of 100 cycles, each with one or two survivor lanes stalled
      cycles = 500 + int'(rnd() % 501);
      for (int done = 0; done < cycles; done += 100) begin
        ready_mask = ~(4'b0001 << (rnd() % 4)) & ~(4'b0001 << (rnd() % 4));
        random_traffic((cycles - done < 100) ? cycles - done : 100, 1'b0);
      end
      ready_mask = 4'hF;

      // Two full groups end the traffic: four records with stub IDs of their own, then a better duplicate of
      // each (chi-square 0), so that the update in flight when the clock gates open prunes window entries and
      // adds joiners.
      in_valid = '0;
      out_ready = 4'hF;
      @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        group[l] = junk();
        group[l][255:250] = 6'b111111;
        for (int layer = 0; layer < 6; layer++)
          group[l][208 + 7*layer +: 7] = 7'(64 + 8*l + layer);
        group[l][207:192] = 16'(rnd() % 2048);
      end
      offer_group(group);
      @(negedge clk);
      for (int l = 0; l < LANES; l++)
        group[l][207:192] = '0;
      offer_group(group);
      repeat (1 + trial % 2)
        @(negedge clk);
      $display("%s: %0d cycles of random traffic and two full groups, %0d records accepted and %0d sent", label,
               cycles, port_accepted, port_sent);

      // one idle cycle, then the shift mode with rst_n and ring_rst_n high
      in_valid = '0;
      in_data = '0;
      out_ready = '0;
      clock_switch(SHIFT_PERIOD, ring_phase - SHIFT_PERIOD / 4.0, first_edge);

      // The registers hold no functional state from here until both resets have acted.
      armed = 1'b0;
      scan_en = 1'b1;
      test_mode = 1'b1;
      shifts = 50 + int'(rnd() % 71);
      $display("%s: scan_en and test_mode 1, clk and ring_clk at %0.1f ns, %0d shift cycles", label, SHIFT_PERIOD,
               shifts);
      $display("%s: first shift edge at %0.3f ns is A+%0d, A being the last accept edge", label, first_edge,
               2 + trial % 2);

      // random scan data in every shift cycle
      for (int k = 1; k <= shifts; k++) begin
        scan_in = 9'(rnd());
        $display("%s: shift cycle %0d, clk edge at %0.3f ns, scan_in %h", label, k,
                 first_edge + real'(k - 1) * SHIFT_PERIOD, scan_in);
        @(negedge clk);
      end

      // leave the shift mode, scan_en first
      scan_en = 1'b0;
      scan_in = '0;
      @(negedge clk);
      test_mode = 1'b0;
      clock_switch(func_period, func_period / 2.0, first_edge);
      repeat (2)
        @(negedge clk);
      $display("%s: scan_en and test_mode 0, clk at %0.3f ns from %0.3f ns", label, period_ns, first_edge);

      // both resets at their minimum lengths, rst_n released first as at power-on
      order_release({"both resets after ", label}, MAIN_FIRST, 6);
    end

    // new settings and a main reset, then a case checked against the model
    load_case(name);
    prepare_case(settings_from(cfg, 3));
    play_case(START_RESET, -1, BOUND_RELOAD);
    final_check('0);
  endtask

  // test selection
  initial begin : main
    string test;
    int seed;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_phase = ($floor(3.5 / (period_ns / 2.0)) + 0.6) * (period_ns / 2.0);
    edge_zero_ns = period_ns / 2.0;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    if (!$value$plusargs("test=%s", test))
      test = "";
    $display("run: test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns", test, seed, period_ns,
             RING_PERIOD);

    // check that no ring_clk edge meets a clk edge with this period
    for (int m = 0; m < 1000; m++) begin
      real t;
      real half;
      t = ring_phase + real'(m) * RING_PERIOD / 2.0;
      half = period_ns / 2.0;
      if (t / half - $floor(t / half + 0.5) < 0.002 && $floor(t / half + 0.5) - t / half < 0.002)
        fail($sformatf("ring_clk edge at %0.3f ns meets a clk edge with period %0.3f ns", t, period_ns));
    end
    case (test)
      "workload": run_workload();
      "stalls": run_list('{"stalls", "full_two", "stall_each", "pick_high"});
      // drain_off leaves survivors in the window, so it goes last
      "drain": run_list('{"drain", "drain_stall", "drain_one", "drain_max", "drain_off"});
      "ring": run_ring();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both(seed);
      "edges": run_list('{"share0", "share1", "share5", "share6", "share7", "cut_edges", "dof_edges",
                          "dof_zero_triple"});
      "review": run_list('{"o1_single", "o1_diagonal", "o3_pruned_oldest", "queue_tie"});
      "random": run_random(seed);
      "shift": run_shift(seed);
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    repeat (4)
      @(negedge clk);
    finish_run();
  end

endmodule
