// Cochineal-DSCH top-level testbench
`timescale 1ns/1ps

module dsch_tb;

  localparam int P_ITEMS = 16384;
  localparam int E_ITEMS = 8192;
  localparam int ARM_STARTS = 12;
  localparam int ARM_EDGES = 140;
  localparam logic [23:0] INJECT_ADDRESS = 24'hC0FFEE;
  localparam int WHEN_INJECT = 256;

  localparam int P_END = 0;
  localparam int P_PACKET = 1;
  localparam int P_FILL = 2;
  localparam int P_SYNC = 3;
  localparam int P_IDLE = 4;
  localparam int P_MARK = 5;
  localparam int P_DRAIN = 6;

  localparam int FLAG_LATENCY = 1;
  localparam int FLAG_HIT_FIGURE = 2;
  localparam int FLAG_BOUND = 4;
  localparam int FLAG_DROPPED = 8;
  localparam int FLAG_CONCURRENT = 32;

  localparam int E_END = 0;
  localparam int E_SLACK = 1;
  localparam int E_BANK = 2;
  localparam int E_CMD_READY = 3;
  localparam int E_BUS = 4;
  localparam int E_RESET_SCH = 5;
  localparam int E_RESET_DP = 6;
  localparam int E_RESET_BOTH = 7;
  localparam int E_MARK = 8;

  localparam int M_WINDOW_START = 1;
  localparam int M_WINDOW_END = 2;
  localparam int M_FORBID = 3;
  localparam int M_ALLOW = 4;
  localparam int M_COUNT = 5;
  localparam int M_EXPECT = 6;
  localparam int M_RATIO = 7;
  localparam int M_FULL_START = 8;
  localparam int M_FULL_CHECK = 9;
  localparam int M_PHASE = 10;
  localparam int M_HITS_FIRST = 11;
  localparam int M_DEADLINE = 12;

  localparam int ST_NONE = 0;
  localparam int ST_QUEUED = 1;
  localparam int ST_ISSUING = 2;
  localparam int ST_DONE = 3;
  localparam int ST_DISCARDED = 4;

  // Ports
  logic clk_sch;
  logic clk_dp;
  logic rst_sch_n;
  logic rst_dp_n;
  logic req_valid;
  wire req_ready;
  logic [127:0] req_data;
  logic hfl_valid;
  logic [23:0] hfl_addr;
  logic [127:0] hfl_data;
  wire cmd_valid;
  logic cmd_ready;
  wire [95:0] cmd_data;
  logic bst_valid;
  logic [47:0] bst_data;
  logic slk_valid;
  logic [191:0] slk_data;
  logic rbi_valid;
  logic [271:0] rbi_data;
  wire rbo_valid;
  wire [271:0] rbo_data;
  wire [63:0] scan_out;

  dsch dut (
    .clk_sch(clk_sch),
    .clk_dp(clk_dp),
    .rst_sch_n(rst_sch_n),
    .rst_dp_n(rst_dp_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .hfl_valid(hfl_valid),
    .hfl_addr(hfl_addr),
    .hfl_data(hfl_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .bst_valid(bst_valid),
    .bst_data(bst_data),
    .slk_valid(slk_valid),
    .slk_data(slk_data),
    .rbi_valid(rbi_valid),
    .rbi_data(rbi_data),
    .rbo_valid(rbo_valid),
    .rbo_data(rbo_data)
  );

  // Run settings
  string test;
  string cases;
  real period_ns;
  real dp_period_ns;
  real dp_phase_ns;
  int watchdog_cycles;
  int max_errors;
  bit trace_latency;
  bit trace_groups;
  int unsigned ready_random;
  int unsigned bus_random;

  // Stimulus streams
  logic [319:0] p_mem [0:P_ITEMS-1];
  logic [319:0] e_mem [0:E_ITEMS-1];

  // Scoreboard, indexed by stream item
  byte state [0:P_ITEMS-1];
  int accept_edge [0:P_ITEMS-1];
  bit counted [0:P_ITEMS-1];
  int deadline [0:P_ITEMS-1];
  int tag_item [0:65535];

  // Clock and reset control
  int cycle;
  int dp_cycle;
  bit reset_request;
  bit reset_released;
  int reset_kind;
  int reset_when;
  int reset_phase;
  int reset_length;
  bit inject_request;

  // clk_sch domain state
  bit [3:0] rst_history;
  bit checking;
  bit started;
  int start_edge;

  int p_index;
  int p_driven;
  int p_fill_edge;
  bit p_wait_fill;
  bit p_finished;
  int p_done_edge [0:P_ITEMS-1];

  int e_index;
  int e_last_edge;
  bit e_busy;
  bit e_finished;
  int e_completed;
  bit sch_seen_release;
  bit dp_seen_release;

  int ready_mode;
  int ready_probability;
  int bus_mode;
  int bus_density;

  int outstanding;
  int oldest;
  int current;
  int current_burst;
  int accepted_requests;
  int groups;
  int commands;
  int hits;
  int tiles;
  int clear_start;
  int last_fill_edge;
  bit have_command;
  bit command_free;
  logic [95:0] last_command;
  bit held_command;
  logic [95:0] held_data;

  int latency_min;
  int latency_max;
  int hit_latency_max;
  int latency_probes;
  int latency_count [0:15];
  int hit_probes;

  bit window_active;
  int window_id;
  int window_target;
  int window_count;
  int window_first;
  int window_start;

  bit forbid [0:15];
  int forbid_starts [0:15];
  int forbid_edges [0:15];
  bit counting [0:15];
  int count_bursts [0:15];
  bit ratio_active;
  int ratio_master;
  int ratio_target;
  int ratio_seen;
  int ratio_hits;
  int ratio_low;
  int ratio_high;
  bit full_active;
  int full_accepts;
  int full_held;
  bit busy [0:15];
  int busy_since [0:15];
  int busy_starts [0:15];
  int busy_edges [0:15];
  bit open_valid [0:15];
  logic [17:0] open_row [0:15];
  int hits_first;
  bit hits_first_close;

  int progress_edge;
  bit [15:0] rate_ok;
  bit [15:0] rate_accept;
  bit drain_started;
  int drain_edge;

  string figure_names [0:2];

  // clk_dp domain state
  bit [4:0] dp_history;
  bit dp_checking;
  bit [7:0] bus_valid_history;
  logic [271:0] bus_word_history [0:7];
  bit have_word;
  bit word_free;
  logic [271:0] last_word;
  int bus_words_in;
  int bus_words_out;
  int bus_latency_min;
  int bus_latency_max;
  logic [15:0] bus_tag;

  // Errors
  int errors;
  string first_error;

  // Step a xorshift generator
  // Callers assign the result themselves, because an inout argument inside a nonblocking
  // assignment was seen to leave the generator unchanged in one Verilator build.
  function automatic int unsigned next_random(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= max_errors)
      $display("dsch_tb: ERROR at %0.3f ns, clk_sch cycle %0d: %s", $realtime, cycle, text);
    if (errors == max_errors) begin
      $display("BENCH FAIL: %s (stopped after %0d errors)", first_error, errors);
      $finish;
    end
  endtask

  // Stream item fields
  function automatic int p_kind(input int item);
    return int'(p_mem[item][319:316]);
  endfunction
  function automatic int p_flags(input int item);
    return int'(p_mem[item][315:304]);
  endfunction
  function automatic int p_gap(input int item);
    return int'(p_mem[item][303:288]);
  endfunction
  function automatic logic [15:0] p_mask(input int item);
    return p_mem[item][287:272];
  endfunction
  function automatic int p_aux(input int item);
    return int'(p_mem[item][271:256]);
  endfunction
  function automatic logic [95:0] p_template(input int item);
    return p_mem[item][255:160];
  endfunction
  function automatic logic [127:0] p_data(input int item);
    return p_mem[item][127:0];
  endfunction
  function automatic bit is_request(input int item);
    return p_kind(item) == P_PACKET && p_mem[item][127:125] < 3'd4;
  endfunction

  function automatic bit conflict(input logic [127:0] older, input logic [127:0] newer);
    int older_end;
    int newer_end;
    if (older[120:117] != newer[120:117] || older[116:99] != newer[116:99])
      return 0;
    if (!(older[125] || newer[125]))
      return 0;
    older_end = int'(older[98:94]) + int'(older[93:90]) + 1;
    newer_end = int'(newer[98:94]) + int'(newer[93:90]) + 1;
    return int'(older[98:94]) < newer_end && int'(newer[98:94]) < older_end;
  endfunction

  // Reset generator
  function automatic bit reset_condition(input int when);
    case (when % WHEN_INJECT)
      1: return req_valid && req_ready;
      2: return req_valid && !req_ready;
      3: return cmd_valid && cmd_ready;
      4: return cmd_valid && !cmd_ready;
      default: return 1;
    endcase
  endfunction

  task automatic apply_reset();
    real reference;
    int waited;
    reference = (reset_kind == E_RESET_DP) ? dp_period_ns : period_ns;

    // Wait for the transfer phase that the case names
    waited = 0;
    forever begin
      if (reset_kind == E_RESET_DP)
        @(posedge clk_dp);
      else
        @(posedge clk_sch);
      #0.01;
      if (reset_condition(reset_when))
        break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("reset condition %0d was never met", reset_when));
        break;
      end
    end
    #(reference * reset_phase / 256.0 + 0.002);

    // Assert for exactly the stated number of cycles of each clock
    if (reset_kind == E_RESET_SCH) begin
      rst_sch_n = 0;
      if (reset_when >= WHEN_INJECT)
        fork
          begin
            #(period_ns * 4);
            inject_request = 1;
          end
        join_none
      #(period_ns * reset_length);
      rst_sch_n = 1;
    end else if (reset_kind == E_RESET_DP) begin
      rst_dp_n = 0;
      #(dp_period_ns * reset_length);
      rst_dp_n = 1;
    end else begin
      rst_sch_n = 0;
      rst_dp_n = 0;
      if (reset_when >= WHEN_INJECT)
        fork
          begin
            #(period_ns * 4);
            inject_request = 1;
          end
        join_none
      fork
        begin
          #(period_ns * reset_length);
          rst_sch_n = 1;
        end
        begin
          #(dp_period_ns * reset_length);
          rst_dp_n = 1;
        end
      join
    end
  endtask

  initial begin
    int period_ps;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    dp_period_ns = 1.25;
    dp_phase_ns = 0.37;
    void'($value$plusargs("dp_phase_ns=%f", dp_phase_ns));
    watchdog_cycles = 150000;
    trace_latency = $test$plusargs("trace_latency");
    trace_groups = $test$plusargs("trace_groups");
    max_errors = 10;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    ready_random = 32'h1234_5678;
    if ($value$plusargs("seed=%d", ready_random))
      ready_random = ready_random * 32'h9E37_79B9 + 1;
    bus_random = ready_random ^ 32'h5A5A_0F0F;
    errors = 0;
    first_error = "";
    cycle = 0;
    dp_cycle = 0;
    reset_request = 0;
    reset_released = 0;
    reset_kind = 0;
    reset_when = 0;
    reset_phase = 0;
    reset_length = 8;
    inject_request = 0;

    clk_sch = 0;
    clk_dp = 0;
    rst_sch_n = 0;
    rst_dp_n = 0;
    req_valid = 0;
    req_data = '0;
    hfl_valid = 0;
    hfl_addr = '0;
    hfl_data = '0;
    cmd_ready = 1;
    bst_valid = 0;
    bst_data = '0;
    slk_valid = 0;
    slk_data = '0;
    rbi_valid = 0;
    rbi_data = '0;

    // Load the run's vectors
    for (int item = 0; item < P_ITEMS; item++) begin
      p_mem[item] = '0;
      state[item] = ST_NONE;
      accept_edge[item] = 0;
      counted[item] = 0;
      deadline[item] = 0;
    end
    for (int item = 0; item < E_ITEMS; item++) begin
      e_mem[item] = '0;
    end
    for (int tag = 0; tag < 65536; tag++)
      tag_item[tag] = -1;
    cases = "tests/cases/";
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, test, ".p.hex"}, p_mem);
    $readmemh({cases, test, ".e.hex"}, e_mem);
    for (int item = 0; item < P_ITEMS; item++)
      if (is_request(item))
        tag_item[int'(p_mem[item][65:50])] = item;
    if (p_kind(0) == P_END && e_mem[0][319:316] == 4'd0)
      fail({"no vectors for run ", test});
    $display("dsch_tb: run %s, clk_sch period %0.3f ns, clk_dp period %0.3f ns", test, period_ns,
             dp_period_ns);

    // Start both clocks, clk_dp at its own phase
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #(period_ps / 2 / 1000.0);
        clk_sch = 1;
        #((period_ps - period_ps / 2) / 1000.0);
        clk_sch = 0;
      end
      begin
        #(dp_phase_ns);
        forever begin
          #(dp_period_ns / 2);
          clk_dp = 1;
          #(dp_period_ns / 2);
          clk_dp = 0;
        end
      end
      begin
        #(period_ns * 12);
        rst_sch_n = 1;
      end
      begin
        #(dp_period_ns * 12 + dp_phase_ns);
        rst_dp_n = 1;
      end
      forever begin
        wait (reset_request);
        apply_reset();
        reset_request = 0;
        reset_released = 1;
      end
    join_none
  end

  initial begin
    rst_history = '1;
    checking = 0;
    started = 0;
    start_edge = 0;
    p_index = 0;
    p_driven = -1;
    p_fill_edge = 0;
    p_wait_fill = 0;
    p_finished = 0;
    for (int item = 0; item < P_ITEMS; item++)
      p_done_edge[item] = 0;
    e_index = 0;
    e_last_edge = 0;
    e_busy = 0;
    e_finished = 0;
    e_completed = 0;
    sch_seen_release = 0;
    dp_seen_release = 0;
    ready_mode = 0;
    ready_probability = 128;
    bus_mode = 0;
    bus_density = 128;
    outstanding = 0;
    oldest = 0;
    current = -1;
    current_burst = 0;
    accepted_requests = 0;
    groups = 0;
    commands = 0;
    hits = 0;
    tiles = 0;
    clear_start = 0;
    last_fill_edge = -100;
    have_command = 0;
    command_free = 0;
    last_command = '0;
    held_command = 0;
    held_data = '0;
    latency_min = 1 << 30;
    latency_max = 0;
    hit_latency_max = 0;
    latency_probes = 0;
    for (int index = 0; index < 16; index++)
      latency_count[index] = 0;
    hit_probes = 0;
    window_active = 0;
    window_id = 0;
    window_target = 0;
    window_count = 0;
    window_first = -1;
    window_start = 0;
    ratio_active = 0;
    ratio_master = 0;
    ratio_target = 0;
    ratio_seen = 0;
    ratio_hits = 0;
    ratio_low = 0;
    ratio_high = 0;
    full_active = 0;
    full_accepts = 0;
    full_held = 0;
    for (int master = 0; master < 16; master++) begin
      forbid[master] = 0;
      forbid_starts[master] = 0;
      forbid_edges[master] = 0;
      counting[master] = 0;
      count_bursts[master] = 0;
      busy[master] = 0;
      busy_since[master] = 0;
      busy_starts[master] = 0;
      busy_edges[master] = 0;
      open_valid[master] = 0;
      open_row[master] = '0;
    end
    hits_first = 0;
    hits_first_close = 0;
    progress_edge = 0;
    rate_ok = '0;
    rate_accept = '0;
    drain_started = 0;
    drain_edge = 0;
    figure_names[0] = "commands_per_cycle";
    figure_names[1] = "one_master_commands_per_cycle";
    figure_names[2] = "alternating_commands_per_cycle";
  end

  // Shadow state that a clk_sch reset clears
  task automatic discard_all();
    int discarded;
    discarded = 0;
    for (int item = oldest; item < P_ITEMS && item <= p_index; item++)
      if (state[item] == ST_QUEUED || state[item] == ST_ISSUING) begin
        state[item] = ST_DISCARDED;
        discarded++;
      end
    outstanding = 0;
    current = -1;
    held_command = 0;
    window_active = 0;
    ratio_active = 0;
    full_active = 0;
    for (int index = 0; index < 16; index++) begin
      forbid[index] = 0;
      counting[index] = 0;
      busy[index] = 0;
      open_valid[index] = 0;
    end
    hits_first = 0;
    hits_first_close = 0;
    advance_oldest();
    if (started)
      $display("dsch_tb: cycle %0d, clk_sch reset discards %0d queued requests", cycle, discarded);
  endtask

  task automatic advance_oldest();
    while (oldest < p_index && (!is_request(oldest) || state[oldest] == ST_DONE
                                || state[oldest] == ST_DISCARDED))
      oldest++;
  endtask

  task automatic close_window(input int first_edge, input int last_edge, input int count);
    real figure;
    figure = (last_edge > first_edge) ? real'(count) / real'(last_edge - first_edge) : 0.0;
    $display("FIGURE %s %0.4f", figure_names[window_id], figure);
    $display("dsch_tb: %0d commands in %0d cycles", count, last_edge - first_edge);
    if (count < last_edge - first_edge || count == 0)
      fail($sformatf("%s is %0.4f, below one command per cycle", figure_names[window_id], figure));
    window_active = 0;
  endtask

  // Marker operations from either stream
  task automatic run_mark(input int op, input int arg2, input longint arg3);
    case (op)
      M_WINDOW_START: begin
        window_active = 1;
        window_id = arg2;
        window_target = int'(arg3);
        window_count = 0;
        window_first = -1;
        window_start = cycle;
      end
      M_WINDOW_END: begin
        if (window_active)
          close_window(window_start, cycle, window_count);
      end
      M_FORBID: begin
        forbid[arg2] = 1;
        forbid_starts[arg2] = arg3 != 0 ? ARM_STARTS : 0;
        forbid_edges[arg2] = 0;
      end
      M_ALLOW:
        forbid[arg2] = 0;
      M_COUNT: begin
        counting[arg2] = 1;
        count_bursts[arg2] = 0;
      end
      M_EXPECT: begin
        $display("dsch_tb: master %0d took %0d bursts after the slack report, %0d expected", arg2,
                 count_bursts[arg2], arg3);
        if (count_bursts[arg2] != int'(arg3))
          fail($sformatf("master %0d took %0d bursts on its headroom, the ledger allows %0d", arg2,
                         count_bursts[arg2], arg3));
        counting[arg2] = 0;
      end
      M_RATIO: begin
        ratio_active = 1;
        ratio_master = arg2;
        ratio_target = int'(arg3[7:0]);
        ratio_low = int'(arg3[15:8]);
        ratio_high = int'(arg3[23:16]);
        ratio_seen = 0;
        ratio_hits = 0;
      end
      M_FULL_START: begin
        full_active = 1;
        full_accepts = 0;
        full_held = 0;
      end
      M_FULL_CHECK: begin
        $display("dsch_tb: queue full after %0d requests, req_ready low for %0d cycles", full_accepts,
                 full_held);
        if (full_held < 32)
          fail($sformatf("req_ready did not fall with the queue full (%0d requests taken)", full_accepts));
        if (full_accepts < int'(arg3))
          fail($sformatf("only %0d requests taken before req_ready fell", full_accepts));
        full_active = 0;
      end
      M_HITS_FIRST: begin
        hits_first = arg2;
        hits_first_close = arg3 != 0;
      end
      M_DEADLINE: begin
        for (int item = oldest; item < P_ITEMS && item <= p_index; item++)
          if (is_request(item) && state[item] == ST_QUEUED && int'(p_data(item)[124:121]) == arg2)
            deadline[item] = cycle + int'(arg3);
      end
      M_PHASE:
        $display("dsch_tb: cycle %0d, phase %0d, %0d requests taken, %0d commands", cycle, arg2,
                 accepted_requests, commands);
      default:
        fail($sformatf("unknown marker %0d in the vectors", op));
    endcase
  endtask

  // Group start checks
  task automatic start_group(input int item);
    logic [127:0] request;
    int master;
    int bank;
    int latency;
    request = p_data(item);
    master = int'(request[124:121]);
    bank = int'(request[120:117]);

    // Check that older conflicting groups are complete
    for (int older = oldest; older < item; older++)
      if (is_request(older) && state[older] == ST_QUEUED && conflict(p_data(older), request))
        fail($sformatf("tag %0d started before the older conflicting tag %0d", request[65:50],
                       p_data(older)[65:50]));

    // Check headroom and bank readiness
    if (forbid[master] && (forbid_starts[master] >= ARM_STARTS || forbid_edges[master] >= ARM_EDGES))
      fail($sformatf("master %0d got group tag %0d while it has no headroom", master, request[65:50]));
    if (busy[bank] && (busy_starts[bank] >= ARM_STARTS || busy_edges[bank] >= ARM_EDGES))
      fail($sformatf("group tag %0d started in bank %0d, which is not ready", request[65:50], bank));
    for (int index = 0; index < 16; index++) begin
      forbid_starts[index]++;
      if (busy[index] && cycle > busy_since[index] + 4)
        busy_starts[index]++;
    end

    // Measure latency probes
    latency = cycle - accept_edge[item];
    if (p_flags(item) & FLAG_LATENCY) begin
      latency_probes++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      latency_count[latency < 15 ? latency : 15]++;
      if (trace_latency)
        $display("dsch_tb: probe tag %0d opcode %0d length %0d, %0d edges to its first command",
                 request[65:50], request[127:125], int'(request[93:90]) + 1, latency);
      if (latency > 13)
        fail($sformatf("tag %0d took %0d edges from acceptance to its first command, at most 13",
                       request[65:50], latency));
      if (p_flags(item) & FLAG_HIT_FIGURE) begin
        hit_probes++;
        if (latency > hit_latency_max)
          hit_latency_max = latency;
      end
    end
    if ((p_flags(item) & FLAG_BOUND) && latency > p_aux(item))
      fail($sformatf("tag %0d waited %0d edges for its first command, bound %0d", request[65:50],
                     latency, p_aux(item)));
    if (deadline[item] > 0 && cycle > deadline[item])
      fail($sformatf("tag %0d started %0d edges after its deadline", request[65:50], cycle - deadline[item]));

    if (trace_groups)
      $display("dsch_tb: cycle %0d, group tag %0d master %0d bank %0d row %h column %0d, accepted at %0d",
               cycle, request[65:50], master, bank, request[116:99], request[98:94], accept_edge[item]);

    // Check that row hits go first
    if (hits_first > 0) begin
      hits_first--;
      if ((!open_valid[bank] || open_row[bank] != request[116:99]) && hits_first_close)
        fail($sformatf("tag %0d, a row miss in bank %0d, started while row hits were queued, picks two cycles apart",
                       request[65:50], bank));
      else if (!open_valid[bank] || open_row[bank] != request[116:99])
        fail($sformatf("tag %0d, a row miss in bank %0d, started while row hits were queued",
                       request[65:50], bank));
    end

    if (ratio_active) begin
      ratio_seen++;
      if (master == ratio_master)
        ratio_hits++;
      if (ratio_seen == ratio_target) begin
        $display("dsch_tb: master %0d had %0d of %0d picks, %0d to %0d expected", ratio_master,
                 ratio_hits, ratio_target, ratio_low, ratio_high);
        if (ratio_hits < ratio_low || ratio_hits > ratio_high)
          fail($sformatf("master %0d had %0d of %0d picks, the weights give %0d to %0d", ratio_master,
                         ratio_hits, ratio_target, ratio_low, ratio_high));
        ratio_active = 0;
      end
    end
    counted[item] = counting[master];
    state[item] = ST_ISSUING;
    current = item;
    current_burst = 0;
    groups++;
  endtask

  // Command checks
  task automatic take_command(input logic [95:0] command);
    logic [95:0] expected;
    logic [127:0] request;
    int item;
    int length;
    commands++;
    if (window_active) begin
      if (window_first < 0)
        window_first = cycle;
      window_count++;
      if (window_target > 0 && window_count == window_target)
        close_window(window_first - 1, cycle, window_count);
    end
    if (current >= 0 && command[93]) begin
      fail($sformatf("group tag %0d cut off after %0d commands by a new group", p_data(current)[65:50],
                     current_burst));
      current = -1;
    end
    if (current < 0) begin
      item = tag_item[int'(command[56:41])];
      if (!command[93]) begin
        fail($sformatf("command %h is not the first of a group", command));
        return;
      end
      if (item < 0 || state[item] != ST_QUEUED) begin
        fail($sformatf("command %h has tag %0d, which no queued request has", command, command[56:41]));
        return;
      end
      start_group(item);
    end
    item = current;
    request = p_data(item);
    expected = p_template(item);
    expected[93] = current_burst == 0;
    expected[92] = command[92];
    expected[65:61] = request[98:94] + 5'(current_burst);
    expected[60:57] = 4'(current_burst);
    if (command !== expected)
      fail($sformatf("command %h, expected %h for burst %0d of tag %0d", command, expected, current_burst,
                     request[65:50]));
    if (counted[item])
      count_bursts[int'(request[124:121])]++;
    length = current_burst + 1;
    if (command[92]) begin
      if (!p_mask(item)[length - 1])
        fail($sformatf("tag %0d issued %0d bursts, the model allows mask %h", request[65:50], length,
                       p_mask(item)));
      if (request[126]) begin
        tiles++;
        if (length <= int'(request[93:90]))
          hits++;
      end
      state[item] = ST_DONE;
      outstanding--;
      current = -1;
      advance_oldest();
    end else begin
      current_burst++;
      if (current_burst > int'(request[93:90])) begin
        fail($sformatf("tag %0d runs past its uncompressed length", request[65:50]));
        state[item] = ST_DONE;
        outstanding--;
        current = -1;
      end
    end
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int item = 0; item < P_ITEMS && p_kind(item) != P_END; item++)
      if (state[item] == ST_QUEUED || state[item] == ST_ISSUING) begin
        if (missing == 0)
          fail($sformatf("tag %0d, accepted at cycle %0d, never completed its group", p_data(item)[65:50],
                         accept_edge[item]));
        if (missing < 8)
          $display("dsch_tb: missing tag %0d: opcode %0d master %0d bank %0d row %h column %0d length %0d",
                   p_data(item)[65:50], p_data(item)[127:125], p_data(item)[124:121],
                   p_data(item)[120:117], p_data(item)[116:99], p_data(item)[98:94],
                   int'(p_data(item)[93:90]) + 1);
        missing++;
      end
    if (missing > 0)
      $display("dsch_tb: %0d accepted requests never completed", missing);
    if (window_active)
      fail("a throughput window was never closed");
    if (latency_probes > 0) begin
      $display("dsch_tb: %0d empty-queue probes, %0d to %0d edges from acceptance to first command",
               latency_probes, latency_min, latency_max);
      for (int index = 0; index < 16; index++)
        if (latency_count[index] > 0)
          $display("dsch_tb:   %0d probes at %0d edges", latency_count[index], index);
    end
    if (hit_probes > 0)
      $display("FIGURE hit_queue_cycles %0d", hit_latency_max - 7);
    if (hit_probes > 0 && hit_latency_max - 7 > 6)
      fail($sformatf("a header hit took %0d edges to its first command, %0d to the queue", hit_latency_max,
                     hit_latency_max - 7));
    report_bus();
    $display("dsch_tb: %0d cycles, %0d requests, %0d groups, %0d commands, %0d of %0d tiles hit", cycle,
             accepted_requests, groups, commands, hits, tiles);
    if (errors > 0)
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // clk_sch sampling, checks and drivers
  always @(posedge clk_sch) begin
    logic sampled_req_valid;
    logic sampled_req_ready;
    logic sampled_cmd_valid;
    logic sampled_cmd_ready;
    logic [95:0] sampled_cmd_data;
    bit strict;
    bit released;
    bit quiet;
    int accepted_item;
    cycle++;

    sampled_req_valid = req_valid;
    sampled_req_ready = req_ready;
    sampled_cmd_valid = cmd_valid;
    sampled_cmd_ready = cmd_ready;
    sampled_cmd_data = cmd_data;
    rst_history = {rst_history[2:0], rst_sch_n};

    // Check the reset windows at the ports
    strict = rst_history[2] == 0;
    released = rst_history[3] == 0 && rst_history[2] && rst_history[1];
    quiet = rst_history[3:1] == 3'b111;
    if (cycle >= 3)
      checking = 1;
    if (checking && strict) begin
      if (sampled_req_ready)
        fail("req_ready high while the clk_sch domain is in reset");
      if (sampled_cmd_valid)
        fail("cmd_valid high while the clk_sch domain is in reset");
    end
    if (checking && released && !sampled_req_ready)
      fail("req_ready low in the first cycle after the clk_sch reset");
    if (checking && strict && rst_history[3])
      discard_all();
    if (rst_history[2:0] == 3'b011 && checking) begin
      sch_seen_release = 1;
      clear_start = cycle;
    end

    // Check the command port rules
    if (checking && held_command && rst_history[1]) begin
      if (!sampled_cmd_valid || sampled_cmd_data !== held_data)
        fail("a command held off by cmd_ready changed before it was taken");
    end
    held_command = sampled_cmd_valid && !sampled_cmd_ready;
    held_data = sampled_cmd_data;
    if (!rst_history[0])
      command_free = 1;
    if (sampled_cmd_valid)
      command_free = 0;
    if (checking && !sampled_cmd_valid && have_command && !command_free && sampled_cmd_data !== last_command) begin
      fail($sformatf("cmd_data changed from %h to %h while cmd_valid was low", last_command,
                     sampled_cmd_data));
      last_command = sampled_cmd_data;
    end
    if (checking && sampled_cmd_valid) begin
      have_command = 1;
      last_command = sampled_cmd_data;
    end
    if (checking && sampled_cmd_valid && sampled_cmd_ready && !strict)
      take_command(sampled_cmd_data);

    // Record the request taken
    accepted_item = -1;
    if (checking && sampled_req_valid && sampled_req_ready && !strict && p_driven >= 0) begin
      accepted_item = p_driven;
      accept_edge[accepted_item] = cycle;
      p_done_edge[accepted_item] = cycle;
      if (is_request(accepted_item)) begin
        state[accepted_item] = ST_QUEUED;
        outstanding++;
        accepted_requests++;
      end
      if (p_data(accepted_item)[127:125] == 3'd5)
        clear_start = cycle;
      if (full_active)
        full_accepts++;
      p_driven = -1;
      p_index = accepted_item + 1;
      req_valid <= 0;
    end
    if (full_active)
      full_held = (sampled_req_valid && !sampled_req_ready) ? full_held + 1 : 0;

    // Track fills and bank updates as sampled
    if (hfl_valid)
      last_fill_edge = cycle;
    if (bst_valid && checking && quiet) begin
      open_valid[bst_data[47:44]] = bst_data[43];
      open_row[bst_data[47:44]] = bst_data[42:25];
    end
    if (bst_valid && checking && quiet)
      for (int bank = 0; bank < 16; bank++)
        if (!bst_data[9 + bank]) begin
          if (!busy[bank]) begin
            busy[bank] = 1;
            busy_since[bank] = cycle;
            busy_starts[bank] = 0;
            busy_edges[bank] = 0;
          end
        end else
          busy[bank] = 0;
    if (sampled_cmd_ready)
      for (int index = 0; index < 16; index++) begin
        forbid_edges[index]++;
        if (busy[index] && cycle > busy_since[index] + 4)
          busy_edges[index]++;
      end

    // Check that req_ready stays high while the queue has room and no fill waits
    if (checking && quiet && !strict && cycle - last_fill_edge > 14 && outstanding < 64
        && !sampled_req_ready && started)
      fail("req_ready low with room in the queue and no fill waiting");
    rate_ok = {rate_ok[14:0], started && quiet && sampled_req_valid && outstanding < 64};
    rate_accept = {rate_accept[14:0], accepted_item >= 0};
    if (rate_ok == 16'hFFFF && $countones(rate_accept) < 8)
      fail($sformatf("only %0d requests taken in 16 cycles of offers", $countones(rate_accept)));

    // Stop on a stall or the watchdog
    if (accepted_item >= 0 || (sampled_cmd_valid && sampled_cmd_ready) || (outstanding == 0 && p_driven < 0))
      progress_edge = cycle;
    if (started && cycle - progress_edge > 2000) begin
      fail($sformatf("no request taken and no command issued for 2000 cycles, %0d requests queued",
                     outstanding));
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // Drop the one-cycle inputs and set cmd_ready
    hfl_valid <= 0;
    bst_valid <= 0;
    slk_valid <= 0;
    case (ready_mode)
      1: cmd_ready <= !cmd_ready;
      2: cmd_ready <= 0;
      3: begin
        ready_random = next_random(ready_random);
        cmd_ready <= (ready_random % 256) < ready_probability;
      end
      default: cmd_ready <= 1;
    endcase

    if (!started && sch_seen_release) begin
      started = 1;
      start_edge = cycle;
      $display("dsch_tb: cycle %0d, out of reset", cycle);
    end
    if (started) begin
      drive_events();
      drive_stream();
    end

    // Offer valid-only inputs in reset, which the block must drop
    if (inject_request && cycle - last_fill_edge >= 4) begin
      inject_request = 0;
      slk_valid <= 1;
      slk_data <= '0;
      bst_valid <= 1;
      bst_data <= 48'h0;
      hfl_valid <= 1;
      hfl_addr <= INJECT_ADDRESS;
      hfl_data <= {16{8'h08}};
      last_fill_edge = cycle + 1;
      $display("dsch_tb: cycle %0d, zero slack, no bank ready and a fill offered in reset", cycle);
    end

    if (started && p_finished && e_finished) begin
      if (!drain_started) begin
        drain_started = 1;
        drain_edge = cycle;
      end
      if (outstanding == 0 && current < 0)
        finish_run();
      else if (cycle - drain_edge > 4000) begin
        fail($sformatf("%0d requests still queued 4000 cycles after the last stimulus", outstanding));
        finish_run();
      end
    end
  end

  // E stream driver, one item per edge
  task automatic drive_events();
    logic [319:0] item;
    int kind;
    int need;
    int base;
    if (e_busy) begin
      if (reset_released && sch_done() && dp_done()) begin
        e_busy = 0;
        reset_released = 0;
        e_completed = e_index + 1;
        e_last_edge = cycle;
        e_index++;
      end
      return;
    end
    if (e_finished || e_index >= E_ITEMS)
      return;
    item = e_mem[e_index];
    kind = int'(item[319:316]);
    need = int'(item[287:272]);
    if (p_index < need)
      return;
    base = e_last_edge + 1;
    if (need > 0 && p_done_edge[need - 1] > base)
      base = p_done_edge[need - 1];
    if (need == 0 && start_edge > base)
      base = start_edge;
    if (cycle < base + int'(item[303:288]))
      return;
    case (kind)
      E_END: begin
        e_finished = 1;
        return;
      end
      E_SLACK: begin
        slk_valid <= 1;
        slk_data <= item[191:0];
      end
      E_BANK: begin
        bst_valid <= 1;
        bst_data <= item[47:0];
      end
      E_CMD_READY: begin
        ready_mode = int'(item[271:256]);
        ready_probability = int'(item[255:192]);
        if (ready_mode == 2)
          cmd_ready <= 0;
        if (ready_mode == 0)
          cmd_ready <= 1;
      end
      E_BUS: begin
        bus_mode = int'(item[271:256]);
        bus_density = int'(item[255:192]);
      end
      E_RESET_SCH, E_RESET_DP, E_RESET_BOTH: begin
        reset_kind = kind;
        reset_when = int'(item[271:256]);
        reset_phase = int'(item[199:192]);
        reset_length = int'(item[207:200]);
        sch_seen_release = 0;
        dp_seen_release = 0;
        reset_released = 0;
        reset_request = 1;
        e_busy = 1;
        $display("dsch_tb: cycle %0d, reset %s at phase %0d/256, %0d cycles, condition %0d", cycle,
                 kind == E_RESET_SCH ? "rst_sch_n" : kind == E_RESET_DP ? "rst_dp_n" : "both",
                 reset_phase, reset_length, reset_when);
        e_last_edge = cycle;
        return;
      end
      E_MARK:
        run_mark(int'(item[315:304]), int'(item[271:256]), longint'(item[255:192]));
      default:
        fail($sformatf("unknown event kind %0d in the vectors", kind));
    endcase
    e_completed = e_index + 1;
    e_last_edge = cycle;
    e_index++;
  endtask

  function automatic bit sch_done();
    return reset_kind == E_RESET_DP || sch_seen_release;
  endfunction

  function automatic bit dp_done();
    return reset_kind == E_RESET_SCH || dp_seen_release;
  endfunction

  // P stream driver: packets, fills, idles, syncs and markers
  task automatic drive_stream();
    int kind;
    int base;
    for (int step = 0; step < 8; step++) begin
      if (p_finished || p_driven >= 0)
        return;
      if (p_wait_fill) begin
        if (cycle < p_fill_edge + 1)
          return;
        p_wait_fill = 0;
        p_done_edge[p_index] = cycle;
        p_index++;
        continue;
      end
      kind = p_kind(p_index);
      base = p_index > 0 ? p_done_edge[p_index - 1] : start_edge;
      case (kind)
        P_END: begin
          p_finished = 1;
          return;
        end
        P_PACKET: begin
          if (cycle < base + p_gap(p_index))
            return;
          req_valid <= 1;
          req_data <= p_data(p_index);
          p_driven = p_index;
          return;
        end
        P_FILL: begin
          if (cycle < base + p_gap(p_index) || cycle + 1 - last_fill_edge < 4)
            return;
          if ((p_flags(p_index) & FLAG_DROPPED) && cycle + 1 - clear_start > 250)
            fail($sformatf("vectors expect the fill of item %0d inside a clear, but it is sampled %0d edges after it began",
                           p_index, cycle + 1 - clear_start));
          hfl_valid <= 1;
          hfl_addr <= p_mem[p_index][151:128];
          hfl_data <= p_data(p_index);
          last_fill_edge = cycle + 1;
          if (p_flags(p_index) & FLAG_CONCURRENT) begin
            p_done_edge[p_index] = cycle;
            p_index++;
            continue;
          end
          p_wait_fill = 1;
          p_fill_edge = cycle;
          return;
        end
        P_IDLE: begin
          if (cycle < base + p_gap(p_index) + 1)
            return;
          p_done_edge[p_index] = cycle;
          p_index++;
        end
        P_SYNC: begin
          if (e_completed <= p_aux(p_index))
            return;
          p_done_edge[p_index] = cycle;
          p_index++;
        end
        P_DRAIN: begin
          if (outstanding != 0 || current >= 0)
            return;
          p_done_edge[p_index] = cycle;
          p_index++;
        end
        P_MARK: begin
          if (cycle < base + p_gap(p_index))
            return;
          run_mark(p_aux(p_index), int'(p_mask(p_index)), longint'(p_data(p_index)));
          p_done_edge[p_index] = cycle;
          p_index++;
        end
        default: begin
          fail($sformatf("unknown stream kind %0d at item %0d", kind, p_index));
          p_finished = 1;
          return;
        end
      endcase
    end
  endtask

  // clk_dp domain: bus stimulus and checks
  initial begin
    dp_history = '1;
    dp_checking = 0;
    bus_valid_history = '0;
    for (int index = 0; index < 8; index++)
      bus_word_history[index] = '0;
    have_word = 0;
    word_free = 0;
    last_word = '0;
    bus_words_in = 0;
    bus_words_out = 0;
    bus_latency_min = 1 << 30;
    bus_latency_max = 0;
    bus_tag = '0;
  end

  task automatic report_bus();
    $display("dsch_tb: bus passed %0d of %0d words", bus_words_out, bus_words_in);
    if (bus_words_out == 0) begin
      fail("no word crossed the read-return bus");
      return;
    end
    $display("FIGURE bus_latency_cycles %0d", bus_latency_max);
    if (bus_latency_min != 2 || bus_latency_max != 2)
      fail($sformatf("bus latency %0d to %0d clk_dp edges, exactly 2 required", bus_latency_min,
                     bus_latency_max));
  endtask

  always @(posedge clk_dp) begin
    logic sampled_valid;
    logic [271:0] sampled_data;
    logic sampled_in_valid;
    logic [271:0] sampled_in_data;
    bit must_pass;
    bit may_pass;
    dp_cycle++;
    sampled_valid = rbo_valid;
    sampled_data = rbo_data;
    sampled_in_valid = rbi_valid;
    sampled_in_data = rbi_data;
    dp_history = {dp_history[3:0], rst_dp_n};
    if (dp_cycle >= 3)
      dp_checking = 1;
    if (dp_history[2:0] == 3'b011 && dp_checking)
      dp_seen_release = 1;

    // Check the word sampled two edges before
    // Bit i of the history is rst_dp_n as sampled i edges before.
    if (!dp_history[2] || !dp_history[3] || !dp_history[4]) begin
      must_pass = 0;
      may_pass = 0;
    end else if (!dp_history[1]) begin
      must_pass = 0;
      may_pass = 1;
    end else begin
      must_pass = 1;
      may_pass = 1;
    end
    if (dp_checking) begin
      if (must_pass) begin
        if (sampled_valid !== bus_valid_history[1] || (sampled_valid && sampled_data !== bus_word_history[1]))
          fail($sformatf("rbo_ gives valid %b tag %h, the word sampled two edges before has valid %b tag %h",
                         sampled_valid, sampled_data[271:256], bus_valid_history[1],
                         bus_word_history[1][271:256]));
      end else if (!may_pass) begin
        if (sampled_valid)
          fail("rbo_valid high while the clk_dp domain is in reset or a dropped word is due");
      end else if (sampled_valid && (!bus_valid_history[1] || sampled_data !== bus_word_history[1]))
        fail("rbo_ gives a word that was not sampled two edges before");
      // Allow one word loaded as the reset takes effect, at the second or third edge
      if (dp_history[4:1] == 4'b1111)
        word_free = 1;
      if (!sampled_valid && have_word && sampled_data !== last_word && word_free
          && (!dp_history[1] && dp_history[2] || !dp_history[2] && dp_history[3])) begin
        word_free = 0;
        last_word = sampled_data;
        if (!(bus_valid_history[1] && bus_word_history[1] === sampled_data
              || bus_valid_history[2] && bus_word_history[2] === sampled_data))
          fail("rbo_data shows a word that was not sampled on rbi_ as the reset takes effect");
      end
      if (!sampled_valid && have_word && sampled_data !== last_word) begin
        fail($sformatf("rbo_data changed from tag %h to tag %h while rbo_valid was low", last_word[271:256],
                       sampled_data[271:256]));
        last_word = sampled_data;
      end
      if (sampled_valid) begin
        have_word = 1;
        last_word = sampled_data;
        bus_words_out++;
        for (int back = 0; back < 8; back++)
          if (bus_valid_history[back] && bus_word_history[back] === sampled_data) begin
            if (back + 1 < bus_latency_min)
              bus_latency_min = back + 1;
            if (back + 1 > bus_latency_max)
              bus_latency_max = back + 1;
            break;
          end
      end
    end

    // Record the word sampled at this edge
    for (int back = 7; back > 0; back--)
      bus_word_history[back] = bus_word_history[back - 1];
    bus_valid_history = {bus_valid_history[6:0], sampled_in_valid};
    bus_word_history[0] = sampled_in_data;
    if (sampled_in_valid && dp_history[0])
      bus_words_in++;

    // Drive the next word
    if (bus_mode == 2)
      bus_random = next_random(bus_random);
    if (bus_mode == 1 || (bus_mode == 2 && (bus_random % 256) < bus_density)) begin
      logic [271:0] word;
      bus_tag = bus_tag + 1;
      for (int part = 0; part < 8; part++) begin
        bus_random = next_random(bus_random);
        word[32 * part +: 32] = bus_random;
      end
      word[271:256] = bus_tag;
      rbi_valid <= 1;
      rbi_data <= word;
    end else
      rbi_valid <= 0;
  end

endmodule
