module mlse_tb;

  localparam int STREAM_BEATS = 4098;
  localparam int STREAM_WINDOWS = 1024;
  localparam int CLEAN_SYMBOLS = 3096;
  localparam int CLEAN_BEATS = 258;
  localparam int SCATTER_BEATS = 1026;
  localparam int SCATTER_WINDOWS = 256;
  localparam int LATENCY_LIMIT = 88;
  localparam int HISTORY_BEATS = 68;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_SWITCHES = 24;
  localparam int TABLE_A = 0;
  localparam int TABLE_B = 1;
  localparam int TABLE_C = 2;
  localparam int TABLE_D = 3;

  localparam int SOURCE_STREAM = 0;
  localparam int SOURCE_CLEAN = 1;
  localparam int SOURCE_SCATTER = 2;

  localparam logic [7:0] ADDR_UPDATE = 8'h08;
  localparam logic [7:0] ADDR_WINDOW = 8'h09;
  localparam logic [7:0] ADDR_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_ID = 8'h0B;
  localparam logic [15:0] BLOCK_ID = 16'h4D4C;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [95:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [59:0] out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [205:0] scan_in;
  logic [205:0] scan_out;

  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [95:0] stream [0:STREAM_BEATS-1];
  logic [59:0] expect_a [0:4*STREAM_WINDOWS-1];
  logic [59:0] expect_b [0:4*STREAM_WINDOWS-1];
  logic [59:0] expect_c [0:4*STREAM_WINDOWS-1];
  logic [15:0] ref_pairs [0:31];
  logic [3:0] known [0:CLEAN_SYMBOLS-1];
  logic [95:0] clean [0:CLEAN_BEATS-1];
  logic [95:0] scatter [0:SCATTER_BEATS-1];
  logic [59:0] expect_d [0:4*SCATTER_WINDOWS-1];

  string test_name;
  int seed;
  int next_source;
  bit failed;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cyc, $time);
    end
    $finish;
  endfunction

  // clocks
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    clk = 0;
    period_ns = 0.889;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.889;
    // split the period on whole picoseconds, as 444 and 445 ps for 0.889 ns
    clk_high_ns = $floor(period_ns * 500.0 + 0.25) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // ring clock runs on its own phase, and a test may slow it for a while
  real ring_half_ns;

  initial begin
    ring_clk = 0;
    ring_half_ns = 2.0;
    #1.37;
    forever
      #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // random numbers, xorshift, one state for data and one for the plan
  logic [31:0] junk_state;
  logic [31:0] plan_state;

  function automatic logic [31:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic int unsigned plan(input int unsigned range);
    plan_state = plan_state ^ (plan_state << 13);
    plan_state = plan_state ^ (plan_state >> 17);
    plan_state = plan_state ^ (plan_state << 5);
    return plan_state % range;
  endfunction

  // segments: each compute reset starts one, with its own window numbering
  int seg;
  int seg_base [MAX_SEGMENTS];
  int seg_rx_start [MAX_SEGMENTS];
  int seg_rx [MAX_SEGMENTS];
  int seg_complete [MAX_SEGMENTS];
  int seg_accepted [MAX_SEGMENTS];
  int seg_dropped [MAX_SEGMENTS];
  int seg_source [MAX_SEGMENTS];
  int switch_count [MAX_SEGMENTS];
  int switch_window [MAX_SEGMENTS][MAX_SWITCHES];
  int switch_table [MAX_SEGMENTS][MAX_SWITCHES];
  int last_taken;
  int last_window;
  int takes;

  // next segment, started by the monitor at the second reset edge
  bit segment_armed;
  int next_base;
  int next_limit;

  // ingress and egress state of the current segment
  int unsigned cyc;
  int accepted;
  int feed_limit;
  bit feeding;
  int idle;
  int hold_beat;
  int pause_before [MAX_BEATS];
  int unsigned accept_cycle [MAX_BEATS];
  realtime accept_time [MAX_BEATS];
  int rx_count;
  logic [59:0] rx_data [2*MAX_BEATS];
  bit ready_expected;
  bit latency_checked;
  bit judge_clk;
  int max_latency;
  int checked_windows;
  int unsigned first_egress;
  int unsigned last_egress;

  // compute reset edges: the reset acts from the second edge that samples
  // rst_n low to the second that samples it high again
  int clk_low_edges;
  int clk_high_edges;
  bit clk_acting;
  int clk_resets;
  bit reset_clears;
  bit exit_offered;
  bit exit_taken;

  function automatic int complete(input int beats);
    return beats >= 6 ? (beats - 2) / 4 : 0;
  endfunction

  function automatic logic [95:0] source_beat(input int index);
    int source;
    source = seg_source[seg];
    if (index >= (source == SOURCE_CLEAN ? CLEAN_BEATS : source == SOURCE_SCATTER ? SCATTER_BEATS : STREAM_BEATS))
      fail($sformatf("beat %0d is past the end of the vectors", index));
    return source == SOURCE_CLEAN ? clean[index] : source == SOURCE_SCATTER ? scatter[index] : stream[index];
  endfunction

  // a window is held to the latency limit when it and the 17 windows before it arrived without a gap
  function automatic bit window_clean(input int k);
    int first;
    if (!latency_checked)
      return 0;
    first = 4 * k - HISTORY_BEATS;
    if (first < 1)
      first = 1;
    for (int n = first; n <= 4 * k + 5; n++)
      if (accept_cycle[n] != accept_cycle[n - 1] + 1)
        return 0;
    return 1;
  endfunction

  function automatic void begin_segment();
    seg_rx[seg] = rx_count;
    seg_complete[seg] = complete(accepted);
    seg_accepted[seg] = accepted;
    if (seg + 1 >= MAX_SEGMENTS)
      fail("too many segments");
    seg = seg + 1;
    seg_base[seg] = next_base;
    seg_rx_start[seg] = seg_rx_start[seg - 1] + rx_count;
    seg_dropped[seg] = 0;
    seg_source[seg] = next_source;
    switch_count[seg] = 1;
    switch_window[seg][0] = 0;
    switch_table[seg][0] = last_taken;
    rx_count = 0;
    accepted = 0;
    idle = 0;
    hold_beat = -1;
    feed_limit = next_limit;
    for (int n = 0; n < MAX_BEATS; n++)
      pause_before[n] = 0;
  endfunction

  // compute domain monitor and ingress driver
  always @(posedge clk) begin
    bit acting;
    bit forced;
    bit taking;
    int k;
    int latency;

    // a compute reset clears UPDATE_COUNT when ring_rst_n is low at its last edge sampled low
    if (!rst_n)
      reset_clears = !ring_rst_n;

    if (rst_n) begin
      clk_low_edges = 0;
      if (clk_high_edges < 3)
        clk_high_edges = clk_high_edges + 1;
    end else begin
      clk_high_edges = 0;
      if (clk_low_edges < 3)
        clk_low_edges = clk_low_edges + 1;
    end
    acting = clk_low_edges >= 2 || (clk_acting && clk_high_edges <= 2);
    forced = clk_acting && acting;
    taking = rst_n && !acting;

    if (judge_clk) begin
      if ($isunknown({in_ready, out_valid}))
        fail("in_ready or out_valid unknown after reset");
      if (forced && in_ready)
        fail("in_ready high while the compute reset acts");
      if (forced && out_valid)
        fail("out_valid high while the compute reset acts");
    end

    // egress, up to and including the second reset edge
    if (judge_clk && !forced && out_valid) begin
      k = rx_count / 4;
      if (seg_rx_start[seg] + rx_count >= 2 * MAX_BEATS)
        fail("too many egress beats");
      if (rx_count % 4 == 0 && accepted < 4 * k + 6)
        fail($sformatf("window %0d left before its last beat was accepted", k));
      rx_data[seg_rx_start[seg] + rx_count] = out_data;
      if (rx_count == 0)
        first_egress = cyc;
      last_egress = cyc;
      rx_count = rx_count + 1;
      if (rx_count % 4 == 0) begin
        latency = cyc - 1 - accept_cycle[4 * k + 5];
        if (latency > max_latency)
          max_latency = latency;
        if (window_clean(k)) begin
          checked_windows = checked_windows + 1;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("window %0d latency %0d cycles, limit %0d", k, latency, LATENCY_LIMIT));
        end
      end
    end else if (judge_clk && !forced && rx_count % 4 != 0)
      fail($sformatf("gap inside window %0d on egress", rx_count / 4));

    // first cycle after a reset
    if (clk_acting && !acting) begin
      exit_offered = in_valid;
      exit_taken = in_valid && in_ready;
      if (reset_clears)
        takes = 0;
    end

    // ingress; beats at the first two reset edges are dropped
    if (in_valid && in_ready && taking) begin
      if (accepted >= MAX_BEATS - 1)
        fail("too many ingress beats");
      accept_cycle[accepted] = cyc;
      accept_time[accepted] = $realtime;
      accepted = accepted + 1;
      idle = pause_before[accepted];
    end else if (in_valid && in_ready)
      seg_dropped[seg] = seg_dropped[seg] + 1;
    else if (judge_clk && in_valid && taking && ready_expected && accepted > 0)
      fail($sformatf("in_ready low under continuous ingress after beat %0d", accepted));

    // a new segment from the second reset edge on
    if (acting && !clk_acting) begin
      clk_resets = clk_resets + 1;
      if (segment_armed) begin
        segment_armed = 0;
        begin_segment();
      end else if (judge_clk)
        fail("compute reset with no segment planned");
    end
    clk_acting = acting;

    if (feeding && accepted < feed_limit && idle == 0 && accepted != hold_beat) begin
      in_valid <= 1;
      in_data <= source_beat(seg_base[seg] + accepted);
    end else begin
      in_valid <= 0;
      in_data <= {next_junk(), next_junk(), next_junk()};
      if (idle > 0)
        idle = idle - 1;
    end

    cyc = cyc + 1;
  end

  // ring monitor: a taken frame leaves two ring cycles later unless the reset acts at the edge between
  int ring_low_edges;
  int ring_high_edges;
  bit ring_acting;
  bit judge_ring;
  bit [1:0] ring_pipe;
  int unsigned ring_cyc;
  realtime ring_rise_ns;
  bit ring_exit_offered;

  always @(posedge ring_clk) begin
    bit acting;
    bit forced;
    bit taking;

    if (ring_rst_n) begin
      ring_low_edges = 0;
      if (ring_high_edges < 3)
        ring_high_edges = ring_high_edges + 1;
    end else begin
      ring_high_edges = 0;
      if (ring_low_edges < 3)
        ring_low_edges = ring_low_edges + 1;
    end
    acting = ring_low_edges >= 2 || (ring_acting && ring_high_edges <= 2);
    forced = ring_acting && acting;
    taking = ring_rst_n && !acting;

    if (judge_ring) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown after reset");
      if (forced && ring_out_valid)
        fail("ring_out_valid high while the ring reset acts");
      else if (ring_out_valid != ring_pipe[1])
        fail(ring_out_valid ? "ring frame out with none taken two cycles before" : "ring frame lost or late");
    end
    if (ring_acting && !acting)
      ring_exit_offered = ring_in_valid;

    ring_pipe[1] = ring_pipe[0] && !acting;
    ring_pipe[0] = ring_in_valid && taking;
    ring_acting = acting;
    ring_rise_ns = $realtime;
    ring_cyc = ring_cyc + 1;
  end

  // ring access
  logic [31:0] tx [16];
  logic [31:0] rx [16];
  realtime ring_start_ns;

  function automatic logic [31:0] frame(input bit response, input bit write, input int hop,
                                        input logic [7:0] address, input logic [15:0] data);
    return {response, write, hop[5:0], address, data};
  endfunction

  // frames are driven and read at the falling edge, clear of every rising edge that a process could race with;
  // ring_start_ns holds back the first frame to a later falling edge
  task automatic ring_burst(input int count);
    do
      @(negedge ring_clk);
    while ($realtime < ring_start_ns - 0.001);
    ring_start_ns = 0;
    for (int e = 0; e < count + 2; e++) begin
      if (e > 0)
        @(negedge ring_clk);
      if (e >= 2)
        rx[e - 2] = ring_out_data;
      ring_in_valid = e < count;
      ring_in_data = e < count ? tx[e] : next_junk();
    end
  endtask

  function automatic void expect_response(input int i, input logic [15:0] data, input logic [15:0] mask);
    if (rx[i][31:16] != {1'b1, tx[i][30:16]} || (rx[i][15:0] & mask) != (data & mask))
      fail($sformatf("ring frame %08h answered %08h, expected data %04h", tx[i], rx[i], data & mask));
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    tx[0] = frame(0, 0, 0, address, next_junk());
    ring_burst(1);
    if (rx[0][31:16] != {1'b1, tx[0][30:16]})
      fail($sformatf("ring read %08h answered %08h", tx[0], rx[0]));
    data = rx[0][15:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, output logic [15:0] data);
    tx[0] = frame(0, 1, 0, address, value);
    ring_burst(1);
    if (rx[0][31:16] != {1'b1, tx[0][30:16]})
      fail($sformatf("ring write %08h answered %08h", tx[0], rx[0]));
    data = rx[0][15:0];
  endtask

  task automatic write_table(input int t);
    for (int n = 0; n < 8; n++)
      tx[n] = frame(0, 1, 0, 8'(n), ref_pairs[8 * t + n]);
    ring_burst(8);
    for (int n = 0; n < 8; n++)
      expect_response(n, ref_pairs[8 * t + n], 16'hffff);
  endtask

  task automatic wait_pending_clear();
    logic [15:0] value;
    for (int polls = 0; ; polls++) begin
      if (polls > 60)
        fail("UPDATE still pending after 60 polls");
      ring_read(ADDR_UPDATE, value);
      if (!value[0])
        break;
    end
  endtask

  task automatic read_take(output int window, output int count);
    logic [15:0] value;
    ring_read(ADDR_WINDOW, value);
    window = value;
    ring_read(ADDR_COUNT, value);
    count = value[7:0];
  endtask

  function automatic string table_name(input int t);
    return t == TABLE_A ? "A" : t == TABLE_B ? "B" : t == TABLE_C ? "C" : "D";
  endfunction

  function automatic void note_take(input int s, input int t, input int window);
    if (switch_count[s] >= MAX_SWITCHES)
      fail("too many table takes in one segment");
    switch_window[s][switch_count[s]] = window;
    switch_table[s][switch_count[s]] = t;
    switch_count[s] = switch_count[s] + 1;
    last_taken = t;
    last_window = window;
  endfunction

  // commit the table written last, wait for the take and check its window against ingress
  task automatic commit(input int t, output int window);
    logic [15:0] value;
    int earliest;
    int latest;
    int count;

    earliest = complete(accepted);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    if (!value[0])
      fail("UPDATE does not read pending after a commit");
    wait_pending_clear();
    latest = complete(accepted);
    read_take(window, count);
    takes = takes + 1;
    if (count != takes % 256)
      fail($sformatf("UPDATE_COUNT %0d after %0d takes", count, takes));
    if (window < earliest || window > latest)
      fail($sformatf("UPDATE_WINDOW %0d outside windows %0d to %0d complete around the take", window, earliest, latest));
    note_take(seg, t, window);
    $display("table %s taken from window %0d (count %0d)", table_name(t), window, count);
  endtask

  // resets
  task automatic assert_compute_reset(input int base, input int limit);
    next_base = base;
    next_limit = limit;
    segment_armed = 1;
    @(posedge clk);
    #(period_ns * (0.1 + 0.1 * plan(7)));
    rst_n = 0;
    wait (!segment_armed);
  endtask

  // the caller has offered a beat for the first cycle after the reset
  task automatic release_compute_reset(input int hold);
    int resets;
    string outcome;
    resets = clk_resets;
    repeat (hold) @(negedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
    exit_offered = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (feed_limit > 0 && !exit_offered)
      fail("no beat offered in the first cycle after the compute reset");
    outcome = "not accepted";
    if (exit_taken)
      outcome = "accepted";
    $display("compute reset %0d: %0d beats dropped at its first two edges, beat offered in the first cycle after it, %s",
             resets, seg_dropped[seg - 1], outcome);
  endtask

  task automatic plan_segment(input int base, input int limit);
    next_base = base;
    next_limit = limit;
    segment_armed = 1;
  endtask

  // both resets low, rst_n released first as at power-up, so UPDATE_COUNT clears
  task automatic clearing_reset(input int base, input int limit);
    plan_segment(base, limit);
    @(negedge ring_clk);
    rst_n = 0;
    ring_rst_n = 0;
    wait (!segment_armed);
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_reset_exit();
  endtask

  task automatic wait_compute_exit();
    do
      @(negedge clk);
    while (clk_acting || !rst_n);
  endtask

  // low from a falling edge, so the next rising edge is A1
  task automatic ring_reset(input int hold);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (hold) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // returns after R2, so that a burst started now presents its first frame in the first cycle after the reset
  task automatic ring_reset_exit();
    repeat (2) @(posedge ring_clk);
    ring_exit_offered = 0;
  endtask

  task automatic check_ring_exit();
    if (!ring_exit_offered)
      fail("no ring frame presented in the first cycle after the ring reset");
  endtask

  task automatic start_up(input int base, input int t);
    int window;

    seg = 0;
    seg_base[0] = base;
    seg_rx_start[0] = 0;
    seg_dropped[0] = 0;
    seg_source[0] = next_source;
    switch_count[0] = 1;
    switch_window[0][0] = 0;
    switch_table[0][0] = -1;
    last_taken = -1;
    last_window = 0;
    takes = 0;

    rst_n = 1;
    ring_rst_n = 1;
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    judge_clk = 1;
    judge_ring = 1;
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);

    write_table(t);
    commit(t, window);
    if (window != 0)
      fail($sformatf("first table taken from window %0d, expected 0", window));
  endtask

  task automatic feed(input int beats);
    @(negedge clk);
    feed_limit = beats;
    feeding = 1;
  endtask

  task automatic wait_windows(input int windows);
    int unsigned start;
    start = cyc;
    while (complete(accepted) < windows) begin
      @(negedge clk);
      if (cyc - start > 20000)
        fail($sformatf("window %0d never completed", windows - 1));
    end
  endtask

  task automatic wait_accepted(input int beats);
    int unsigned start;
    start = cyc;
    while (accepted < beats) begin
      @(negedge clk);
      if (cyc - start > 20000)
        fail($sformatf("beat %0d never accepted", beats - 1));
    end
  endtask

  // every offered beat taken, every complete window out, then quiet
  task automatic drain();
    int unsigned start;
    wait_accepted(feed_limit);
    start = cyc;
    while (rx_count < 4 * complete(accepted)) begin
      @(negedge clk);
      if (cyc - start > 400)
        fail($sformatf("window %0d did not leave after ingress stopped", rx_count / 4));
    end
    repeat (100) @(negedge clk);
  endtask

  function automatic int table_of(input int s, input int k);
    int t;
    t = switch_table[s][0];
    for (int i = 1; i < switch_count[s]; i++)
      if (k >= switch_window[s][i])
        t = switch_table[s][i];
    return t;
  endfunction

  // compare every egress beat with the vectors, in order
  task automatic check_stream();
    int received;
    int windows;
    int k;
    int t;
    int index;
    int symbol;
    logic [59:0] got;
    logic [59:0] want;

    seg_rx[seg] = rx_count;
    seg_complete[seg] = complete(accepted);
    for (int s = 0; s <= seg; s++) begin
      received = seg_rx[s];
      windows = seg_complete[s];
      if (s == seg && received != 4 * windows)
        fail($sformatf("%0d egress beats for %0d complete windows", received, windows));
      if (received > 4 * windows)
        fail($sformatf("segment %0d: %0d egress beats for %0d complete windows", s, received, windows));
      if (s > 0 && windows == 0)
        fail($sformatf("segment %0d has no complete window after its reset", s));
      for (int r = 0; r < received; r++) begin
        k = r / 4;
        got = rx_data[seg_rx_start[s] + r];
        if (seg_source[s] == SOURCE_CLEAN) begin
          for (int i = 0; i < 12; i++) begin
            symbol = 48 * k + 8 + 12 * (r % 4) + i;
            if (got[5 * i +: 2] != known[symbol][1:0])
              fail($sformatf("window %0d symbol %0d decided %0d, sent %0d", k, symbol, got[5 * i +: 2], known[symbol]));
          end
        end else begin
          t = table_of(s, k);
          index = 4 * (seg_base[s] / 4 + k) + r % 4;
          if (t < 0)
            fail($sformatf("window %0d left with no table taken", k));
          if ((seg_source[s] == SOURCE_SCATTER) != (t == TABLE_D))
            fail($sformatf("window %0d of segment %0d on table %s, which has no vectors for its stream", k, s, table_name(t)));
          want = t == TABLE_A ? expect_a[index] : t == TABLE_B ? expect_b[index] : t == TABLE_C ? expect_c[index]
               : expect_d[index];
          if (got !== want)
            fail($sformatf("segment %0d window %0d beat %0d is %015h, expected %015h (table %s)",
                           s, k, r % 4, got, want, table_name(t)));
        end
      end
      if (!failed)
        $display("segment %0d: %0d windows checked%s", s, received / 4,
                 received % 4 != 0 ? $sformatf(", then %0d beats of a window cut by the reset", received % 4) : "");
    end
  endtask

  task automatic finish_run();
    drain();
    check_stream();
    if (!failed) begin
      $display("cycles %0d, largest latency %0d, %0d windows held to %0d cycles",
               cyc, max_latency, checked_windows, LATENCY_LIMIT);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int windows;
    int span;
    latency_checked = 1;
    ready_expected = 1;
    start_up(0, TABLE_A);
    feed(4 * 240 + 2);
    drain();
    windows = rx_count / 4;
    span = last_egress - first_egress + 1;
    if (windows < 200)
      fail($sformatf("only %0d windows in the workload", windows));
    $display("FIGURE symbols_per_kcycle %0d", 1000 * 48 * windows / span);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE window_symbols 48");
    if (48 * windows < 12 * span)
      fail($sformatf("%0d symbols over %0d cycles, below twelve a cycle", 48 * windows, span));
    finish_run();
  endtask

  // The scattered stream follows a compute reset sampled low at exactly two edges, taken while the engines
  // stand between windows with their clock gates closed. Its table is committed before the reset and must
  // apply from window 0 after it.
  task automatic run_noiseless();
    int window;
    int count;
    int old;
    int next;
    int prior;
    bit taken;
    real lead;
    string when;
    logic [15:0] value;

    next_source = SOURCE_CLEAN;
    latency_checked = 1;
    ready_expected = 1;
    start_up(0, TABLE_C);
    feed(CLEAN_BEATS);
    drain();

    write_table(TABLE_D);
    commit(TABLE_D, window);
    if (window != complete(CLEAN_BEATS))
      fail($sformatf("UPDATE_WINDOW %0d with %0d windows complete", window, complete(CLEAN_BEATS)));
    next_source = SOURCE_SCATTER;
    assert_compute_reset(0, SCATTER_BEATS);
    release_compute_reset(1);

    // power-up order, which clears UPDATE_COUNT
    drain();
    next_source = SOURCE_STREAM;
    clearing_reset(4 * 100, 0);
    write_table(TABLE_A);
    commit(TABLE_A, window);
    feed(4 * 17 + 2);
    drain();

    // A commit written while the compute reset acts, then a ring reset from two ring cycles later. rst_n rises
    // from 0.3 ns after the ring reset's second edge to 10.7 ns before it. Released after ring_rst_n falls, the
    // compute reset clears UPDATE_COUNT.
    for (int trial = 0; trial < 11; trial++) begin
      old = last_taken;
      next = (last_taken + 1) % 3;
      prior = takes;
      lead = 0.3 - 1.1 * trial;
      if (lead < 0)
        when = $sformatf("with rst_n released %0.1f ns before the ring reset's second edge", -lead);
      else
        when = $sformatf("with rst_n released %0.1f ns after the ring reset's second edge", lead);
      assert_compute_reset(4 * (120 + 20 * trial), 0);
      write_table(next);
      ring_write(ADDR_UPDATE, 16'h0001, value);
      if (!value[0])
        fail("UPDATE does not read pending after a commit");
      fork
        begin
          #(4 * ring_half_ns);
          ring_rst_n = 0;
          #(6 * ring_half_ns);
          ring_rst_n = 1;
        end
        begin
          #(7 * ring_half_ns + lead);
          rst_n = 1;
        end
      join
      ring_reset_exit();
      wait_compute_exit();
      repeat (40) @(posedge ring_clk);
      resolve_reset_commit(next, prior, when, taken, count);
      feed(4 * 17 + 2);
      drain();
      check_segment_table(taken ? next : old, $sformatf("UPDATE_COUNT %0d %s says the commit was %s", count, when,
                                                        outcome_name(taken)));
      if (!taken)
        commit(next, window);
    end
    finish_run();
  endtask

  // pauses right after a window's last beat, far enough apart that the window before each is held to the limit
  task automatic run_pauses();
    int lengths [4] = '{100, 1, 40, 89};
    int pattern_cycles;
    latency_checked = 1;
    for (int i = 0; i < 4; i++)
      pause_before[4 * (17 + 19 * i) + 6] = lengths[i];
    start_up(4 * 235, TABLE_C);
    feed(4 * (17 + 19 * 4) + 6);
    drain();
    for (int i = 0; i <= 4; i++)
      if (!window_clean(17 + 19 * i))
        fail($sformatf("window %0d before a pause was not held to the latency limit", 17 + 19 * i));

    // three idle cycles after every eleven beats for the first 1,517 cycles after a compute reset, then
    // continuous ingress
    pattern_cycles = 1517;
    assert_compute_reset(4 * 300, 4 * (11 * pattern_cycles / 56 + 100) + 2);
    for (int m = 1; 14 * m - 3 < pattern_cycles; m++)
      pause_before[11 * m] = pattern_cycles - (14 * m - 3) < 3 ? pattern_cycles - (14 * m - 3) : 3;
    release_compute_reset(2);
    finish_run();
  endtask

  // Twelve idle cycles after window 20 make the first reverse read of window 21 lose bank 5 to the third of
  // window 20, and leave window 21 the oldest still reading when window 32 completes. Two idle cycles after
  // window 26 put its fourth reverse read on bank 0 in that cycle, so the first forward read of window 32 waits a
  // cycle and then asks the arbiter alone on bank 0, eleven windows younger than window 21 and outside the age
  // mask. Eight idle cycles after window 64 make the first reverse read of window 66 lose bank 3 to the fifth of
  // window 60, which sits higher in the arbiter and wins only by age.
  //
  // From window 105 on, every 49 windows, 100 idle cycles clear the reads and the egress backlog, and twenty
  // windows at full rate lead into a pair of pauses at window w. The pair stacks due reads of older windows on the
  // bank that holds the first word of a younger window, in the cycle in which that word comes due. Early reads must
  // have taken the older words beforehand, or the younger window and every window after it exceed the limit by one
  // cycle. Six and twelve idle cycles after windows w - 1 and w + 1 put five reads ahead of the first reverse read
  // of window w + 2, and seven and two idle cycles after windows w - 1 and w + 5 put seven ahead of the first
  // forward read of window w + 6. Four pairs of each kind reach every bank once.
  task automatic run_bank_contention();
    int first;
    latency_checked = 1;
    ready_expected = 1;
    pause_before[4 * 20 + 6] = 12;
    pause_before[4 * 26 + 6] = 2;
    pause_before[4 * 64 + 6] = 8;
    for (int i = 0; i < 8; i++) begin
      first = 105 + 49 * i;
      pause_before[4 * first - 78] = 100;
      pause_before[4 * first + 2] = i < 4 ? 6 : 7;
      if (i < 4)
        pause_before[4 * first + 10] = 12;
      else
        pause_before[4 * first + 26] = 2;
    end
    start_up(4 * 86, TABLE_C);
    feed(4 * 476 + 2);
    drain();
    if (!window_clean(20) || !window_clean(64))
      fail("a window before a pause was not held to the latency limit");
    for (int i = 0; i < 8; i++)
      if (!window_clean(105 + 49 * i + 24))
        fail($sformatf("window %0d after a pause pair was not held to the latency limit", 105 + 49 * i + 24));
    finish_run();
  endtask

  // The commit is timed so that the request reaches the compute domain just after window 23 completes, while the
  // reverse reads of window 23 meet those of window 12. Beat 101 is held until the take shows, so the take rule
  // gives exactly W = 24 whatever the crossing delay.
  task automatic run_update_pauses();
    int window;
    int count;
    int old;
    int next;
    int prior;
    bit taken;
    string when;
    realtime ring_period;
    realtime done_23;
    realtime executed;
    logic [15:0] value;

    latency_checked = 1;
    ready_expected = 1;
    pause_before[4 * 13 + 5] = 3;
    pause_before[4 * 23 + 5] = 1;
    start_up(4 * 444, TABLE_A);
    write_table(TABLE_B);

    // start ingress on the compute edge that puts a ring edge up to one cycle before window 23 completes
    ring_period = 2 * ring_half_ns;
    for (int tries = 0; ; tries++) begin
      @(negedge clk);
      done_23 = $realtime + clk_low_ns + period_ns * (1 + 4 * 23 + 5 + 4);
      executed = ring_rise_ns + ring_period * $floor((done_23 - 0.05 - ring_rise_ns) / ring_period);
      if (done_23 - executed <= 0.85 * period_ns)
        break;
      if (tries > 20)
        fail("no compute edge lines up with the ring clock");
    end
    hold_beat = 4 * 24 + 5;
    feed_limit = 4 * 90 + 2;
    feeding = 1;

    // the frame is taken one ring cycle before it executes
    tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    ring_start_ns = executed - 1.5 * ring_period;
    ring_burst(1);
    expect_response(0, 16'h0001, 16'h0001);
    if (accept_time[4 * 23 + 5] - executed > 0.9 * period_ns || accept_time[4 * 23 + 5] < executed)
      fail($sformatf("window 23 completed at %0t, commit executed at %0t", accept_time[4 * 23 + 5], executed));
    $display("commit executed %0.3f ns before window 23 completed", accept_time[4 * 23 + 5] - executed);
    wait_pending_clear();
    read_take(window, count);
    hold_beat = -1;
    takes = takes + 1;
    if (count != takes)
      fail($sformatf("UPDATE_COUNT %0d after %0d takes", count, takes));
    if (window != 24)
      fail($sformatf("UPDATE_WINDOW %0d with windows 0 to 23 complete at the take, expected 24", window));
    note_take(seg, TABLE_B, window);
    $display("table B taken from window %0d, window 23 on table A", window);

    // A commit right after a take, with ingress idle, is taken a few compute cycles after its frame executes.
    // The second edge of a compute reset is swept over those cycles, and a ring reset inside the compute reset
    // drops the commit unless it was taken before that edge. The compute reset ends well after the ring reset,
    // so UPDATE_COUNT is kept. Each trial starts from a clearing reset and seventeen windows, so that both
    // commits find every tile on the last table.
    drain();
    for (int offset = 0; offset < 12; offset++) begin
      clearing_reset(4 * (100 + 40 * offset), 4 * 17 + 2);
      drain();
      old = (last_taken + 1) % 3;
      write_table(old);
      commit(old, window);
      next = (old + 1) % 3;
      write_table(next);
      prior = takes;
      when = $sformatf("with the compute reset's second edge %0d cycles after the commit", offset + 2);
      plan_segment(4 * (120 + 40 * offset), 0);
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = next_junk();
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      #(period_ns * 0.1);
      rst_n = 0;
      wait (!segment_armed);
      repeat (14) @(posedge clk);
      ring_reset(2);
      ring_reset_exit();
      repeat (30) @(negedge clk);
      rst_n = 1;
      wait_compute_exit();
      repeat (20) @(posedge ring_clk);
      resolve_reset_commit(next, prior, when, taken, count);
      feed(4 * 17 + 2);
      drain();
      check_segment_table(taken ? next : old, $sformatf("UPDATE_COUNT %0d %s says the commit was %s", count, when,
                                                        outcome_name(taken)));
    end
    finish_run();
  endtask

  // read back in the first cycle after a ring reset, and again once settled
  task automatic read_after_ring_reset(output int count, output int window);
    int settled_window;
    int settled_count;

    ring_reset_exit();
    tx[0] = frame(0, 0, 0, ADDR_UPDATE, 16'h0000);
    tx[1] = frame(0, 0, 0, ADDR_COUNT, 16'h0000);
    tx[2] = frame(0, 0, 0, ADDR_WINDOW, 16'h0000);
    ring_burst(3);
    check_ring_exit();
    expect_response(0, 16'h0000, 16'h0001);
    count = rx[1][7:0];
    window = rx[2][15:0];
    repeat (8) @(posedge ring_clk);
    read_take(settled_window, settled_count);
    if (settled_count != count || settled_window != window)
      fail($sformatf("UPDATE_COUNT %0d and UPDATE_WINDOW %0d after a ring reset, %0d and %0d later",
                     count, window, settled_count, settled_window));
  endtask

  function automatic string outcome_name(input bit taken);
    if (taken)
      return "taken";
    return "dropped";
  endfunction

  // table whose vectors match the first window of the current segment, or -1
  function automatic int segment_table();
    int index;
    int found;
    bit same;
    logic [59:0] want;
    found = -1;
    for (int t = TABLE_C; t >= TABLE_A; t--) begin
      same = 1;
      for (int r = 0; r < 4; r++) begin
        index = 4 * (seg_base[seg] / 4) + r;
        want = t == TABLE_A ? expect_a[index] : t == TABLE_B ? expect_b[index] : expect_c[index];
        if (rx_data[seg_rx_start[seg] + r] !== want)
          same = 0;
      end
      if (same)
        found = t;
    end
    return found;
  endfunction

  task automatic check_segment_table(input int t, input string outcome);
    int seen;
    if (rx_count < 4)
      fail("no window left after the resets");
    seen = segment_table();
    if (seen != t)
      fail($sformatf("%s, but window 0 after the resets is on %s, not table %s", outcome,
                     seen < 0 ? "no known table" : {"table ", table_name(seen)}, table_name(t)));
  endtask

  // A commit met by both resets. UPDATE_COUNT reads one more than before when it was taken and the same when
  // dropped, counting from 0 when the compute reset cleared it.
  task automatic resolve_reset_commit(input int t, input int prior, input string when, output bit taken,
                                      output int count);
    int base;
    int window;
    logic [15:0] value;

    base = reset_clears ? 0 : prior;
    ring_read(ADDR_UPDATE, value);
    if (value[0])
      fail($sformatf("UPDATE pending after the resets (%s)", when));
    read_take(window, count);
    if (count == (base + 1) % 256) begin
      taken = 1;
      takes = base + 1;
      if (window != 0 && window != last_window)
        fail($sformatf("UPDATE_WINDOW %0d for a commit taken around a compute reset (%s), expected 0 or %0d",
                       window, when, last_window));
      switch_table[seg][0] = t;
      last_taken = t;
      last_window = window;
    end else if (count == base % 256) begin
      taken = 0;
      takes = base;
      if (window != last_window)
        fail($sformatf("UPDATE_WINDOW moved from %0d to %0d with the commit dropped (%s)", last_window, window, when));
    end else
      fail($sformatf("UPDATE_COUNT %0d %s, expected %0d if the commit was dropped or %0d if taken", count, when,
                     base % 256, (base + 1) % 256));
    $display("commit %s %s, UPDATE_COUNT %0d", outcome_name(taken), when, count);
  endtask

  // a commit met by a ring reset is either taken whole or dropped, as UPDATE_COUNT tells
  task automatic resolve_ring_commit(input int t, input int prior, input int first, input int count, input int window,
                                     input string when);
    if (count == (prior + 1) % 256) begin
      takes = prior + 1;
      if (window < first || window > complete(accepted))
        fail($sformatf("UPDATE_WINDOW %0d outside windows %0d to %0d complete around the take", window, first, complete(accepted)));
      note_take(seg, t, window);
      $display("ring reset %s: table %s taken from window %0d", when, table_name(t), window);
    end else if (count == prior % 256) begin
      if (window != last_window)
        fail($sformatf("UPDATE_WINDOW moved from %0d to %0d with the commit dropped", last_window, window));
      $display("ring reset %s: commit dropped", when);
    end else
      fail($sformatf("UPDATE_COUNT %0d after %0d takes and a ring reset", count, prior));
  endtask

  // commit, and a ring reset whose first edge falls offset ring cycles after the commit frame is taken
  task automatic commit_against_ring_reset(input int t, input int offset);
    int prior;
    int first;
    int window;
    int count;

    write_table(t);
    prior = takes;
    first = complete(accepted);
    tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    fork
      ring_burst(1);
      begin
        repeat (offset) @(negedge ring_clk);
        ring_reset(2 + offset % 2);
      end
    join
    read_after_ring_reset(count, window);
    if (offset == 0 && count != prior % 256)
      fail("commit taken from a frame that the ring reset dropped at its second edge");
    resolve_ring_commit(t, prior, first, count, window, $sformatf("%0d cycles after the commit", offset));
  endtask

  task automatic run_update_reset();
    int window;
    int count;
    int prior;
    int first;
    logic [15:0] value;

    // ring resets against commits at every offset, at the nominal and then a slower ring clock
    latency_checked = 1;
    for (int k = 0; k < 600; k++)
      pause_before[4 * k + 5] = 4;
    start_up(4 * 400, TABLE_A);
    feed(4 * 600 + 2);
    wait_windows(4);
    for (int trial = 0; trial < 14; trial++) begin
      if (trial == 8) begin
        @(negedge ring_clk);
        ring_half_ns = 3.65;
        $display("ring clock period 7.3 ns");
      end
      commit_against_ring_reset((last_taken + 1) % 3, trial < 8 ? trial : trial - 8);
    end
    @(negedge ring_clk);
    ring_half_ns = 2.0;

    // A commit made while the previous table is still on its way to the tiles waits for it, at one window
    // every 24 cycles for about 85 ring cycles. A ring reset in that wait drops the commit, and the compute
    // domain must not take it later.
    assert_compute_reset(4 * 870, 4 * 120 + 2);
    for (int k = 0; k < 120; k++)
      pause_before[4 * k + 5] = 20;
    release_compute_reset(3);
    wait_windows(6);
    write_table((last_taken + 1) % 3);
    commit((last_taken + 1) % 3, window);
    write_table((last_taken + 1) % 3);
    prior = takes;
    first = complete(accepted);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    ring_read(ADDR_UPDATE, value);
    $display("commit %s with %0d windows complete", value[0] ? "pending" : "taken", complete(accepted));
    ring_reset(2);
    read_after_ring_reset(count, window);
    resolve_ring_commit((last_taken + 1) % 3, prior, first, count, window, "with a commit waiting");
    repeat (100) @(posedge ring_clk);
    read_take(window, count);
    if (count != takes % 256)
      fail($sformatf("UPDATE_COUNT %0d long after a ring reset, %0d takes", count, takes));

    // a take reported for a later window, then a commit held back until that table reaches every tile
    write_table((last_taken + 1) % 3);
    commit((last_taken + 1) % 3, window);
    if (window >= complete(accepted))
      $display("UPDATE_WINDOW %0d reported with %0d windows complete", window, complete(accepted));
    write_table((last_taken + 1) % 3);
    prior = takes;
    ring_write(ADDR_UPDATE, 16'h0001, value);
    if (!value[0])
      fail("UPDATE does not read pending after a commit");
    ring_read(ADDR_UPDATE, value);
    $display("second commit %s with %0d windows complete", value[0] ? "pending" : "taken", complete(accepted));

    // compute reset with the commit pending
    assert_compute_reset(4 * 960, 4 * 40 + 2);
    release_compute_reset(4);
    wait_pending_clear();
    read_take(window, count);
    if (count != (prior + 1) % 256)
      fail($sformatf("UPDATE_COUNT %0d after a compute reset with a commit pending, expected %0d", count, (prior + 1) % 256));
    takes = prior + 1;
    if (window == 0) begin
      $display("second commit taken after the reset, from window 0");
      note_take(seg, (last_taken + 1) % 3, 0);
    end else begin
      $display("second commit taken before the reset, from window %0d", window);
      if (window > complete(seg_accepted[seg - 1] + seg_dropped[seg - 1]))
        fail($sformatf("UPDATE_WINDOW %0d beyond the %0d windows complete at the reset", window, seg_complete[seg - 1]));
      note_take(seg - 1, (last_taken + 1) % 3, window);
      switch_table[seg][0] = last_taken;
    end
    finish_run();
  endtask

  task automatic run_compute_reset();
    int window;
    int count;
    int prior_takes;
    int first;
    logic [15:0] value;

    latency_checked = 1;
    start_up(4 * 764, TABLE_A);
    feed(4 * 200);
    wait_windows(10);
    write_table(TABLE_B);
    commit(TABLE_B, window);

    // reset with a commit in flight and windows on egress
    wait_windows(window + 10);
    write_table(TABLE_A);
    prior_takes = takes;
    first = complete(accepted);
    tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    fork
      ring_burst(1);
      begin
        repeat (2) @(posedge ring_clk);
        assert_compute_reset(4 * 800, 4 * 16 + 4);
      end
    join
    expect_response(0, 16'h0001, 16'h0001);
    release_compute_reset(6);
    wait_pending_clear();
    read_take(window, count);
    if (count != (prior_takes + 1) % 256)
      fail($sformatf("UPDATE_COUNT %0d, UPDATE_WINDOW %0d after a reset during a commit, expected count %0d", count, window,
                     (prior_takes + 1) % 256));
    takes = prior_takes + 1;
    if (window == 0) begin
      $display("commit taken after the reset, from window 0");
      note_take(seg, TABLE_A, window);
    end else begin
      $display("commit taken before the reset, from window %0d", window);
      if (window < first || window > complete(seg_accepted[seg - 1] + seg_dropped[seg - 1]))
        fail($sformatf("UPDATE_WINDOW %0d outside windows %0d to %0d complete around the take", window, first, seg_complete[seg - 1]));
      note_take(seg - 1, TABLE_A, window);
      switch_table[seg][0] = TABLE_A;
    end

    // take while ingress stands, then reset before its window completes
    drain();
    write_table(TABLE_B);
    commit(TABLE_B, window);
    if (window != 16)
      fail($sformatf("UPDATE_WINDOW %0d with ingress stopped before window 16", window));
    @(negedge clk);
    feed_limit = 4 * 16 + 5;
    wait_accepted(4 * 16 + 5);
    repeat (3) @(negedge clk);
    assert_compute_reset(4 * 820, 4 * 24 + 2);

    // commit pending through the reset
    write_table(TABLE_A);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    repeat (6) begin
      ring_read(ADDR_UPDATE, value);
      if (!value[0])
        fail("commit taken while the compute reset acts");
    end
    release_compute_reset(2);
    wait_pending_clear();
    read_take(window, count);
    takes = takes + 1;
    if (count != takes % 256 || window != 0)
      fail($sformatf("UPDATE_COUNT %0d, UPDATE_WINDOW %0d for a commit pending through a reset, expected %0d and 0", count, window,
                     takes % 256));
    note_take(seg, TABLE_A, window);
    finish_run();
  endtask

  task automatic run_ring_reset();
    int window;
    int count;
    int prior_takes;
    int first;
    int old;
    int next;
    int unsigned ring_done;
    logic [15:0] value;
    logic [15:0] data [8];

    latency_checked = 1;
    ready_expected = 1;
    start_up(4 * 664, TABLE_A);
    feed(4 * 100 + 2);
    wait_windows(8);

    // A write burst across the reset, which samples low at the rising edges after frames 2 and 3 are presented and
    // ends at the edge after frame 5. Frames 0 and 1 execute, frames 2 to 5 are dropped with no effect, and
    // frame 6 is in the first cycle after the reset.
    for (int n = 0; n < 8; n++) begin
      data[n] = next_junk();
      tx[n] = frame(0, 1, 0, 8'(n), data[n]);
    end
    ring_exit_offered = 0;
    fork
      ring_burst(8);
      begin
        repeat (2) @(negedge ring_clk);
        ring_reset(2);
      end
    join
    check_ring_exit();
    for (int n = 0; n < 8; n++)
      if (n < 2 || n > 5)
        expect_response(n, data[n], 16'hffff);
    for (int n = 0; n < 8; n++)
      tx[n] = frame(0, 0, 0, 8'(n), next_junk());
    ring_burst(8);
    for (int n = 0; n < 8; n++)
      if (rx[n][15:0] != (n < 2 || n > 5 ? data[n] : ref_pairs[n]))
        fail($sformatf("REF_PAIR[%0d] reads %04h after a write %s the ring reset", n, rx[n][15:0],
                       n < 2 || n > 5 ? "outside" : "dropped by"));
    ring_read(ADDR_UPDATE, value);
    if (value[0])
      fail("UPDATE pending after a ring reset");

    // ring reset during a commit: taken or dropped, as UPDATE_COUNT tells
    for (int trial = 0; trial < 2; trial++) begin
      wait_windows(30 + 30 * trial);
      write_table(trial == 0 ? TABLE_B : TABLE_A);
      prior_takes = takes;
      first = complete(accepted);
      tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
      fork
        ring_burst(1);
        begin
          repeat (1 + 2 * trial) @(negedge ring_clk);
          ring_reset(2);
        end
      join
      ring_reset_exit();
      tx[0] = frame(0, 0, 0, ADDR_UPDATE, 16'h0000);
      ring_burst(1);
      check_ring_exit();
      expect_response(0, 16'h0000, 16'h0001);
      repeat (8) @(posedge ring_clk);
      read_take(window, count);
      if (count == prior_takes + 1) begin
        takes = count;
        if (window < first || window > complete(accepted))
          fail($sformatf("UPDATE_WINDOW %0d out of range after a ring reset", window));
        note_take(seg, trial == 0 ? TABLE_B : TABLE_A, window);
        $display("commit taken before the ring reset, from window %0d", window);
      end else if (count == prior_takes)
        $display("commit dropped by the ring reset");
      else
        fail($sformatf("UPDATE_COUNT %0d after %0d takes and a ring reset", count, prior_takes));
    end
    drain();
    read_take(window, count);
    if (count != takes)
      fail($sformatf("UPDATE_COUNT moved to %0d with no commit", count));

    // A commit pending through a compute reset that ends just after the second edge of a ring reset. The ring
    // withdraws the request at that edge, so the commit is dropped. ring_rst_n is still low when rst_n is last
    // sampled low, so UPDATE_COUNT clears.
    old = last_taken;
    next = (last_taken + 1) % 3;
    assert_compute_reset(4 * 800, 0);
    write_table(next);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    if (!value[0])
      fail("UPDATE does not read pending after a commit");
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    #0.3;
    rst_n = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_compute_exit();
    ring_reset_exit();
    ring_done = ring_cyc;
    repeat (4) @(posedge ring_clk);
    ring_read(ADDR_UPDATE, value);
    if (value[0])
      fail("UPDATE pending after a ring reset");
    for (int check = 0; check < 2; check++) begin
      read_take(window, count);
      if (count != 0)
        fail($sformatf("UPDATE_COUNT %0d %0d ring cycles after the ring reset dropped a commit pending through a clearing compute reset, expected 0",
                       count, ring_cyc - ring_done));
      if (window != last_window)
        fail($sformatf("UPDATE_WINDOW moved from %0d to %0d with the commit dropped", last_window, window));
      repeat (40) @(posedge ring_clk);
    end
    feed(4 * 17 + 2);
    drain();
    check_segment_table(old, "UPDATE_COUNT 0 with the commit dropped by the ring reset");

    // a commit after the clearing reset reads 1
    write_table(next);
    commit(next, window);
    @(negedge clk);
    feed_limit = feed_limit + 4 * 3;
    finish_run();
  endtask

  task automatic run_update();
    int window;
    int earliest;
    int count;
    int unsigned written;
    logic [15:0] value;

    latency_checked = 1;
    ready_expected = 1;
    start_up(4 * 534, TABLE_C);
    feed(4 * 130 + 2);
    wait_windows(20);
    write_table(TABLE_B);
    commit(TABLE_B, window);
    wait_windows(60);
    write_table(TABLE_A);
    commit(TABLE_A, window);

    // writes refused and a second commit ignored while pending
    wait_windows(90);
    write_table(TABLE_B);
    earliest = complete(accepted);
    tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    tx[1] = frame(0, 1, 0, 8'h03, ~ref_pairs[8 + 3]);
    ring_burst(2);
    expect_response(0, 16'h0001, 16'h0001);
    expect_response(1, ref_pairs[8 + 3], 16'hffff);
    wait_pending_clear();
    read_take(window, value);
    takes = takes + 1;
    if (value[7:0] != takes)
      fail($sformatf("UPDATE_COUNT %0d after %0d takes", value[7:0], takes));
    if (window < earliest || window > complete(accepted))
      fail($sformatf("UPDATE_WINDOW %0d out of range", window));
    note_take(seg, TABLE_B, window);
    ring_read(8'h03, value);
    if (value != ref_pairs[8 + 3])
      fail("REF_PAIR written while an update was pending");

    // A commit with ingress idle and five windows complete since the last take. Their tiles have loaded the
    // last table, so the commit is taken with no further ingress.
    drain();
    write_table(TABLE_C);
    commit(TABLE_C, window);
    @(negedge clk);
    feed_limit = 4 * (window + 5) + 2;
    drain();
    write_table(TABLE_A);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    written = ring_cyc;
    if (!value[0])
      fail("UPDATE does not read pending after a commit");
    do
      ring_read(ADDR_UPDATE, value);
    while (value[0] && ring_cyc - written <= 40);
    if (value[0] || ring_cyc - written > 40)
      fail($sformatf("UPDATE still pending %0d ring cycles after a commit with ingress idle, %0d windows complete since the last take",
                     ring_cyc - written, complete(accepted) - window));
    read_take(window, count);
    takes = takes + 1;
    if (count != takes % 256)
      fail($sformatf("UPDATE_COUNT %0d after %0d takes", count, takes));
    if (window != complete(accepted))
      fail($sformatf("UPDATE_WINDOW %0d for a commit with ingress idle, expected %0d", window, complete(accepted)));
    note_take(seg, TABLE_A, window);
    @(negedge clk);
    feed_limit = feed_limit + 4 * 4;
    finish_run();
  endtask

  // pauses of every length from 1 to 16 at every beat phase modulo 16, random pauses, and updates between pauses
  task automatic run_stalls();
    int beat;
    int half;
    int length;
    int window;
    int hazard;

    half = seed % 2;
    beat = 10;
    for (int i = 0; i < 128; i++) begin
      pause_before[beat] = 8 * half + i / 16 + 1;
      beat = beat + 5;
    end
    for (int i = 0; i < 40; i++) begin
      beat = beat + 1 + plan(12);
      length = plan(8) == 0 ? 60 + plan(60) : 1 + plan(24);
      pause_before[beat] = length;
    end

    // updates between pauses before two window completions
    hazard = (beat + 8) / 4;
    for (int i = 0; i < 3; i++) begin
      pause_before[4 * hazard + 6] = 4 * (i + 1);
      pause_before[4 * (hazard + 1) + 2 + i % 2] = 2;
      pause_before[4 * (hazard + 2) + 5] = 1;
      hazard = hazard + 40;
    end

    start_up(seed % 2 == 0 ? 4 * 600 : 0, seed % 2 == 0 ? TABLE_C : TABLE_A);
    feed(4 * hazard + 2);
    hazard = (beat + 8) / 4;
    for (int i = 0; i < 3; i++) begin
      write_table(i % 2 == 0 ? TABLE_B : seed % 2 == 0 ? TABLE_C : TABLE_A);
      wait_accepted(4 * hazard - 4 + 2 * i);
      commit(i % 2 == 0 ? TABLE_B : seed % 2 == 0 ? TABLE_C : TABLE_A, window);
      hazard = hazard + 40;
    end
    finish_run();
  endtask

  task automatic run_ring();
    int window;
    int count;
    logic [15:0] value;
    logic [15:0] data [8];

    latency_checked = 1;
    start_up(4 * 850, TABLE_A);

    // every register
    for (int n = 0; n < 8; n++)
      tx[n] = frame(0, 0, 0, 8'(n), next_junk());
    tx[8] = frame(0, 0, 0, ADDR_UPDATE, next_junk());
    tx[9] = frame(0, 0, 0, ADDR_WINDOW, next_junk());
    tx[10] = frame(0, 0, 0, ADDR_COUNT, next_junk());
    tx[11] = frame(0, 0, 0, ADDR_ID, next_junk());
    ring_burst(12);
    for (int n = 0; n < 8; n++)
      expect_response(n, ref_pairs[n], 16'hffff);
    expect_response(8, 16'h0000, 16'h0001);
    expect_response(9, 16'h0000, 16'hffff);
    expect_response(10, 16'h0001, 16'h00ff);
    expect_response(11, BLOCK_ID, 16'hffff);

    // table registers hold what is written
    for (int n = 0; n < 8; n++) begin
      data[n] = next_junk();
      tx[n] = frame(0, 1, 0, 8'(n), data[n]);
      tx[n + 8] = frame(0, 0, 0, 8'(n), next_junk());
    end
    ring_burst(16);
    for (int n = 0; n < 8; n++) begin
      expect_response(n, data[n], 16'hffff);
      expect_response(n + 8, data[n], 16'hffff);
    end

    // a read sees the write of the frame just before it
    for (int n = 0; n < 8; n++) begin
      data[n] = next_junk();
      tx[2 * n] = frame(0, 1, 0, 8'(n), data[n]);
      tx[2 * n + 1] = frame(0, 0, 0, 8'(n), next_junk());
    end
    ring_burst(16);
    for (int n = 0; n < 8; n++) begin
      expect_response(2 * n, data[n], 16'hffff);
      expect_response(2 * n + 1, data[n], 16'hffff);
    end

    // read-only and unused addresses ignore writes
    tx[0] = frame(0, 1, 0, ADDR_WINDOW, 16'h5a5a);
    tx[1] = frame(0, 1, 0, ADDR_COUNT, 16'h00ff);
    tx[2] = frame(0, 1, 0, ADDR_ID, 16'h0000);
    tx[3] = frame(0, 1, 0, ADDR_UPDATE, 16'h0000);
    tx[4] = frame(0, 1, 0, 8'h0C, 16'hffff);
    tx[5] = frame(0, 1, 0, 8'h10, 16'h1234);
    tx[6] = frame(0, 1, 0, 8'h88, 16'hffff);
    tx[7] = frame(0, 1, 0, 8'hFF, 16'h0001);
    tx[8] = frame(0, 0, 0, 8'h0C, next_junk());
    tx[9] = frame(0, 0, 0, 8'hFF, next_junk());
    tx[10] = frame(0, 0, 0, ADDR_WINDOW, next_junk());
    tx[11] = frame(0, 0, 0, ADDR_COUNT, next_junk());
    tx[12] = frame(0, 0, 0, ADDR_ID, next_junk());
    tx[13] = frame(0, 0, 0, ADDR_UPDATE, next_junk());
    ring_burst(14);
    expect_response(0, 16'h0000, 16'hffff);
    expect_response(1, 16'h0001, 16'h00ff);
    expect_response(2, BLOCK_ID, 16'hffff);
    expect_response(3, 16'h0000, 16'h0001);
    for (int n = 4; n < 10; n++)
      expect_response(n, 16'h0000, 16'hffff);
    expect_response(10, 16'h0000, 16'hffff);
    expect_response(11, 16'h0001, 16'h00ff);
    expect_response(12, BLOCK_ID, 16'hffff);
    expect_response(13, 16'h0000, 16'h0001);

    // requests for blocks further on and responses pass without effect
    for (int n = 0; n < 16; n++) begin
      tx[n] = frame(n % 3 == 0, plan(2), n % 3 == 0 ? plan(64) : 1 + plan(63), plan(4) == 0 ? ADDR_UPDATE : 8'(plan(8)), next_junk());
      if (n == 5)
        tx[n] = frame(0, 1, 63, ADDR_UPDATE, 16'h0001);
      if (n == 6)
        tx[n] = frame(1, 1, 0, ADDR_UPDATE, 16'h0001);
    end
    ring_burst(16);
    for (int n = 0; n < 16; n++) begin
      if (tx[n][31] && rx[n] != tx[n])
        fail($sformatf("response %08h forwarded as %08h", tx[n], rx[n]));
      if (!tx[n][31] && rx[n] != {tx[n][31:30], tx[n][29:24] - 6'd1, tx[n][23:0]})
        fail($sformatf("request %08h forwarded as %08h", tx[n], rx[n]));
    end
    for (int n = 0; n < 8; n++)
      tx[n] = frame(0, 0, 0, 8'(n), next_junk());
    tx[8] = frame(0, 0, 0, ADDR_UPDATE, next_junk());
    ring_burst(9);
    for (int n = 0; n < 8; n++)
      expect_response(n, data[n], 16'hffff);
    expect_response(8, 16'h0000, 16'h0001);

    // writes refused while pending; a take with no window complete replaces the last
    write_table(TABLE_B);
    tx[0] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    tx[1] = frame(0, 1, 0, 8'h00, ~ref_pairs[8]);
    ring_burst(2);
    expect_response(0, 16'h0001, 16'h0001);
    expect_response(1, ref_pairs[8], 16'hffff);
    wait_pending_clear();
    read_take(window, count);
    if (window != 0 || count != 2)
      fail($sformatf("second take before any window reads window %0d count %0d, expected 0 and 2", window, count));
    takes = 2;
    note_take(seg, TABLE_B, 0);
    feed(4 * 6 + 2);
    drain();

    // commit held by a compute reset, refused writes at leisure
    assert_compute_reset(4 * 860, 4 * 12 + 2);
    write_table(TABLE_A);
    ring_write(ADDR_UPDATE, 16'h0001, value);
    for (int n = 0; n < 8; n++)
      tx[n] = frame(0, 1, 0, 8'(n), ~ref_pairs[n]);
    tx[8] = frame(0, 1, 0, ADDR_UPDATE, 16'h0001);
    tx[9] = frame(0, 0, 0, ADDR_UPDATE, 16'h0000);
    ring_burst(10);
    for (int n = 0; n < 8; n++)
      expect_response(n, ref_pairs[n], 16'hffff);
    expect_response(8, 16'h0001, 16'h0001);
    expect_response(9, 16'h0001, 16'h0001);
    release_compute_reset(2);
    wait_pending_clear();
    read_take(window, count);
    takes = takes + 1;
    if (window != 0 || count != takes)
      fail($sformatf("take after a compute reset reads window %0d count %0d, expected 0 and %0d", window, count, takes));
    note_take(seg, TABLE_A, 0);
    finish_run();
  endtask

  // watchdog
  initial begin
    #40000;
    fail("watchdog: the run did not finish in 40 us");
  end

  initial begin
    failed = 0;
    next_source = SOURCE_STREAM;
    cyc = 0;
    ring_cyc = 0;
    accepted = 0;
    feed_limit = 0;
    feeding = 0;
    idle = 0;
    hold_beat = -1;
    rx_count = 0;
    ready_expected = 0;
    latency_checked = 0;
    judge_clk = 0;
    judge_ring = 0;
    ring_pipe = 0;
    max_latency = 0;
    checked_windows = 0;
    first_egress = 0;
    last_egress = 0;
    segment_armed = 0;
    next_base = 0;
    next_limit = 0;
    clk_low_edges = 0;
    clk_high_edges = 3;
    clk_acting = 0;
    clk_resets = 0;
    reset_clears = 0;
    exit_offered = 0;
    exit_taken = 0;
    ring_low_edges = 0;
    ring_high_edges = 3;
    ring_acting = 0;
    ring_rise_ns = 0;
    ring_exit_offered = 0;
    ring_start_ns = 0;
    seg = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      seg_base[s] = 0;
      seg_rx_start[s] = 0;
      seg_rx[s] = 0;
      seg_complete[s] = 0;
      seg_accepted[s] = 0;
      seg_dropped[s] = 0;
      seg_source[s] = SOURCE_STREAM;
      switch_count[s] = 0;
    end
    for (int n = 0; n < MAX_BEATS; n++) begin
      pause_before[n] = 0;
      accept_cycle[n] = 0;
      accept_time[n] = 0;
    end
    rst_n = 1;
    ring_rst_n = 1;
    in_valid = 0;
    in_data = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_in = 0;

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    junk_state = 32'h9e3779b9 ^ seed;
    plan_state = 32'h2545f491 + seed;

    $readmemh("tests/cases/stream_samples.hex", stream);
    $readmemh("tests/cases/stream_table_a.hex", expect_a);
    $readmemh("tests/cases/stream_table_b.hex", expect_b);
    $readmemh("tests/cases/stream_table_c.hex", expect_c);
    $readmemh("tests/cases/ref_pairs.hex", ref_pairs);
    $readmemh("tests/cases/noiseless_symbols.hex", known);
    $readmemh("tests/cases/scatter_samples.hex", scatter);
    $readmemh("tests/cases/scatter_table_d.hex", expect_d);

    // noiseless beats from the known symbols and table C
    for (int n = 0; n < CLEAN_SYMBOLS; n++) begin
      int index;
      index = 4 * (n > 0 ? known[n - 1] : 0) + known[n];
      clean[n / 12][8 * (n % 12) +: 8] = ref_pairs[8 * TABLE_C + index / 2][8 * (index % 2) +: 8];
    end

    case (test_name)
      "workload": run_workload();
      "noiseless": run_noiseless();
      "pauses": run_pauses();
      "compute_reset": run_compute_reset();
      "ring_reset": run_ring_reset();
      "update": run_update();
      "stalls": run_stalls();
      "ring": run_ring();
      "bank_contention": run_bank_contention();
      "update_pauses": run_update_pauses();
      "update_reset": run_update_reset();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
