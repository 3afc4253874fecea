`timescale 1ns/1ps

// Self-checking top-level testbench of pwg. Each run plays model cases and
// directed sequences at the ports, and checks every weight beat, register read
// and handshake against the reference model's vectors and the interface rules.
module pwg_tb;
  import pwg_tb_pkg::*;

  localparam real CONFIG_PERIOD_NS = 4.069;
  localparam int  CONFIG_TIMEOUT = 4000;
  localparam int  REPORT_LIMIT = 40;

  // run options
  string test_name = "basic";
  int    seed = 1;
  real   clock_period_ns = 1.0172;
  int    config_phase_ps = 0;

  // clocks
  logic    clk = 1'b0;
  logic    cfg_clk = 1'b0;
  realtime core_fall_time = -1.0;
  realtime config_fall_time = -1.0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever begin
      #(clock_period_ns / 2.0);
      clk = 1'b1;
      #(clock_period_ns / 2.0);
      core_fall_time = $realtime;
      clk = 1'b0;
    end
  end

  // The phase of cfg_clk against clk comes from +cfg_phase_ps, else from the seed.
  initial begin : config_clock
    int run_seed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    if (!$value$plusargs("cfg_phase_ps=%d", config_phase_ps)) begin
      config_phase_ps = (run_seed * 1237) % 4069;
    end
    #(config_phase_ps / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CONFIG_PERIOD_NS / 2.0);
      config_fall_time = $realtime;
      cfg_clk = 1'b0;
      #(CONFIG_PERIOD_NS / 2.0);
    end
  end

  // design ports
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         snapshot_valid = 1'b0;
  logic         snapshot_ready;
  logic [255:0] snapshot_data = '0;
  logic [5:0]   snapshot_context = '0;

  logic         type2_valid = 1'b0;
  logic         type2_ready;
  logic [255:0] type2_data = '0;
  logic [5:0]   type2_context = '0;
  logic [1:0]   type2_layer = '0;

  logic         weight_valid;
  logic         weight_ready = 1'b0;
  logic [255:0] weight_data;
  logic [5:0]   weight_context;
  logic [1:0]   weight_layer;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  pwg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .snapshot_valid   (snapshot_valid),
    .snapshot_ready   (snapshot_ready),
    .snapshot_data    (snapshot_data),
    .snapshot_context (snapshot_context),
    .type2_valid      (type2_valid),
    .type2_ready      (type2_ready),
    .type2_data       (type2_data),
    .type2_context    (type2_context),
    .type2_layer      (type2_layer),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .weight_data      (weight_data),
    .weight_context   (weight_context),
    .weight_layer     (weight_layer),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

  int protocol_failures;
  bit core_quiet;

  pwg_tb_protocol protocol (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .snapshot_valid   (snapshot_valid),
    .snapshot_ready   (snapshot_ready),
    .snapshot_data    (snapshot_data),
    .snapshot_context (snapshot_context),
    .type2_valid      (type2_valid),
    .type2_ready      (type2_ready),
    .type2_data       (type2_data),
    .type2_context    (type2_context),
    .type2_layer      (type2_layer),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .weight_data      (weight_data),
    .weight_context   (weight_context),
    .weight_layer     (weight_layer),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .failures         (protocol_failures),
    .core_quiet       (core_quiet)
  );

  // error reporting
  int     errors = 0;
  longint cycle = 0;

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // watchdog
  longint watchdog_cycles = 100000;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Block state as the bench tracks it from what it wrote and what was accepted

  logic [31:0] tracked_control = CONTROL_RESET;
  int          tracked_rank [CONTEXTS];
  int          tracked_count [CONTEXTS];
  logic [31:0] tracked_flags = '0;
  logic [31:0] tracked_snapshots = '0;
  logic [31:0] tracked_type2s = '0;
  logic [31:0] tracked_dropped = '0;
  logic [31:0] tracked_results = '0;
  bit          enable_allowed = 1'b0;

  typedef struct {
    logic [5:0]    context_id;
    int            rank;
    longint        trigger_cycle;
    longint        first_cycle;
    longint        finish_cycle;
    bit            check_data;
    logic [1023:0] layers;
    logic [3:0]    floors;
    int            next_layer;
  } result_t;

  typedef struct {
    logic [5:0]    context_id;
    int            rank;
    logic [1023:0] layers;
    logic [3:0]    floors;
  } expected_t;

  result_t   results_pending [$];
  result_t   results_done [$];
  expected_t expected_results [$];
  bit        results_from_model = 1'b0;
  int        unchecked_results = 0;

  typedef struct {
    input_t item;
    longint accept_cycle;
  } accepted_t;

  accepted_t accepted_log [$];
  longint    snapshot_times [$];

  // Where the specification allows more than one outcome, a run collects the
  // beats itself and judges them afterwards.
  bit        free_order = 1'b0;
  beat_t     collected [$];
  bit        inputs_applied = 1'b1;
  int        accepted_at_check = 0;

  function automatic void tracker_reset();
    tracked_control = CONTROL_RESET;
    for (int c = 0; c < CONTEXTS; c++) begin
      tracked_rank[c] = 4;
      tracked_count[c] = 0;
    end
    tracked_flags = '0;
    tracked_snapshots = '0;
    tracked_type2s = '0;
    tracked_dropped = '0;
    tracked_results = '0;
    enable_allowed = 1'b0;
    inputs_applied = 1'b1;
    results_pending.delete();
    expected_results.delete();
    leaving_count = 0;
  endfunction

  initial begin
    tracker_reset();
  end

  function automatic void trigger(logic [5:0] context_id);
    result_t result;
    expected_t expected;
    result.context_id = context_id;
    result.rank = tracked_rank[context_id];
    result.trigger_cycle = cycle;
    result.first_cycle = 0;
    result.finish_cycle = 0;
    result.check_data = 1'b0;
    result.layers = '0;
    result.floors = '0;
    result.next_layer = 0;
    if (expected_results.size() != 0) begin
      expected = expected_results.pop_front();
      if (expected.context_id != context_id || expected.rank != result.rank) begin
        error($sformatf("trigger of context %0d rank %0d, but the model's next result is context %0d rank %0d",
                        context_id, result.rank, expected.context_id, expected.rank));
      end
      result.check_data = 1'b1;
      result.layers = expected.layers;
      result.floors = expected.floors;
    end else if (results_from_model) begin
      error($sformatf("trigger of context %0d has no result in the model's vectors", context_id));
    end else begin
      unchecked_results++;
    end
    results_pending.push_back(result);
  endfunction

  // expected result of a context whose covariance is zero
  function automatic void expect_zero_result(logic [5:0] context_id, int rank);
    expected_t expected;
    expected.context_id = context_id;
    expected.rank = rank;
    expected.layers = '0;
    expected.floors = 4'((1 << rank) - 1);
    expected_results.push_back(expected);
  endfunction

  function automatic void take_input(port_t port, logic [5:0] context_id, logic [1:0] layer, logic [255:0] data);
    accepted_t entry;
    int threshold;
    entry.item.port = port;
    entry.item.context_id = context_id;
    entry.item.layer = layer;
    entry.item.data = data;
    entry.accept_cycle = cycle;
    accepted_log.push_back(entry);
    inputs_applied = 1'b0;
    if (port == PORT_SNAPSHOT) begin
      snapshot_times.push_back(cycle);
    end
    if (!enable_allowed) begin
      error($sformatf("%s input for context %0d accepted with ENABLE low",
                      pick(port == PORT_SNAPSHOT, "snapshot", "Type II"), context_id));
    end
    if (context_id >= CONTEXTS) begin
      tracked_dropped++;
      tracked_flags |= FLAG_DROPPED;
      return;
    end
    if (port == PORT_SNAPSHOT) begin
      tracked_snapshots++;
      threshold = int'(tracked_control[23:16]);
      if (threshold != 0) begin
        tracked_count[context_id]++;
        if (tracked_count[context_id] >= threshold) begin
          tracked_count[context_id] = 0;
          if (!free_order) begin
            trigger(context_id);
          end
        end
      end
    end else begin
      tracked_type2s++;
      if (int'(layer) == tracked_rank[context_id] - 1 && !free_order) begin
        trigger(context_id);
      end
    end
  endfunction

  function automatic void compare_beat(result_t result, logic [5:0] context_id, logic [1:0] layer, logic [255:0] data);
    logic [255:0] expected;
    expected = result.layers[256*layer +: 256];
    if (data !== expected) begin
      error($sformatf("weight mismatch, context %0d layer %0d (triggered at cycle %0d)", context_id, layer, result.trigger_cycle));
      if (errors <= REPORT_LIMIT) begin
        $display("  expected%s", vector_text(expected));
        $display("  got     %s", vector_text(data));
      end
    end
  endfunction

  bit     weight_unexpected_reported = 1'b0;
  longint weight_held_cycles = 0;

  // Layers of the context on the weight port so far, for the orthonormality
  // check. Inner products are in units of 32,768^2, and a floored layer is zero.
  localparam real UNIT_NORM = 1073741824.0;
  localparam real ORTHONORMAL_LIMIT = 0.01;

  logic [255:0] leaving_layers [4];
  logic [5:0]   leaving_context = '0;
  int           leaving_count = 0;
  int           orthonormal_pairs = 0;
  int           orthonormal_layers = 0;
  real          worst_inner_product = 0.0;
  real          worst_norm_error = 0.0;

  function automatic real inner_product_magnitude(logic [255:0] a, logic [255:0] b);
    real re;
    real im;
    re = 0.0;
    im = 0.0;
    for (int p = 0; p < 8; p++) begin
      re += real'(component_real(a, p)) * component_real(b, p) + real'(component_imag(a, p)) * component_imag(b, p);
      im += real'(component_real(a, p)) * component_imag(b, p) - real'(component_imag(a, p)) * component_real(b, p);
    end
    return $sqrt(re * re + im * im) / UNIT_NORM;
  endfunction

  function automatic void check_orthonormal(logic [5:0] context_id, logic [1:0] layer, logic [255:0] data);
    real magnitude;
    real norm_error;
    if (layer == 0 || context_id != leaving_context) begin
      leaving_count = 0;
      leaving_context = context_id;
    end
    if (data != '0) begin
      orthonormal_layers++;
      norm_error = inner_product_magnitude(data, data) - 1.0;
      norm_error = norm_error < 0.0 ? -norm_error : norm_error;
      worst_norm_error = norm_error > worst_norm_error ? norm_error : worst_norm_error;
      if (norm_error > ORTHONORMAL_LIMIT) begin
        error($sformatf("layer %0d of context %0d has a squared norm %0.4f from 1", layer, context_id, norm_error));
      end
      for (int m = 0; m < leaving_count && m < int'(layer); m++) begin
        if (leaving_layers[m] != '0) begin
          orthonormal_pairs++;
          magnitude = inner_product_magnitude(leaving_layers[m], data);
          worst_inner_product = magnitude > worst_inner_product ? magnitude : worst_inner_product;
          if (magnitude > ORTHONORMAL_LIMIT) begin
            error($sformatf("layers %0d and %0d of context %0d have an inner product of magnitude %0.4f",
                            m, layer, context_id, magnitude));
          end
        end
      end
    end
    leaving_layers[layer] = data;
    leaving_count = int'(layer) + 1;
  endfunction

  function automatic void take_beat(logic [5:0] context_id, logic [1:0] layer, logic [255:0] data);
    result_t result;
    beats_taken++;
    if (results_pending.size() == 0) begin
      error($sformatf("weight beat for context %0d layer %0d with no result pending", context_id, layer));
      return;
    end
    result = results_pending[0];
    if (context_id != result.context_id || int'(layer) != result.next_layer) begin
      error($sformatf("weight beat for context %0d layer %0d, expected context %0d layer %0d",
                      context_id, layer, result.context_id, result.next_layer));
    end else if (result.check_data) begin
      compare_beat(result, context_id, layer, data);
    end else begin
      result.floors[layer] = data == '0;
    end

    // a FLOOR flag rises when its zero layer leaves
    if (result.floors[layer]) begin
      tracked_flags |= 32'h1 << (FLAG_FLOOR_SHIFT + int'(layer));
    end
    if (result.next_layer == 0) begin
      result.first_cycle = cycle;
    end
    result.next_layer++;
    if (result.next_layer >= result.rank) begin
      result.finish_cycle = cycle;
      results_done.push_back(result);
      tracked_results++;
      void'(results_pending.pop_front());
    end else begin
      results_pending[0] = result;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Streaming inputs
  // An offer waits until every earlier offer has been taken, unless it may
  // overlap, so the acceptance order is the list order.

  typedef struct {
    input_t item;
    bit     overlap;
  } offer_t;

  offer_t offers [$];
  int     offers_outstanding = 0;
  bit     snapshot_taken = 1'b0;
  bit     type2_taken = 1'b0;
  int     weight_ready_percent = 100;
  int     weight_stall_remaining = 0;
  bit     weight_hold = 1'b0;

  // monitor
  always @(posedge clk) begin
    snapshot_taken = snapshot_valid && snapshot_ready;
    type2_taken = type2_valid && type2_ready;
    if (snapshot_taken) begin
      take_input(PORT_SNAPSHOT, snapshot_context, 2'd0, snapshot_data);
    end
    if (type2_taken) begin
      take_input(PORT_TYPE2, type2_context, type2_layer, type2_data);
    end
    if (weight_valid && !core_quiet && results_pending.size() == 0 && !weight_unexpected_reported && !free_order) begin
      error($sformatf("weight_valid high for context %0d layer %0d with no result pending", weight_context, weight_layer));
      weight_unexpected_reported = 1'b1;
    end
    // the protocol checks judge the port in reset and clear
    if (weight_valid && weight_ready && !core_quiet) begin
      check_orthonormal(weight_context, weight_layer, weight_data);
    end
    if (weight_valid && weight_ready && !core_quiet && free_order) begin
      collected.push_back('{weight_context, weight_layer, weight_data});
      beats_taken++;
    end else if (weight_valid && weight_ready && !core_quiet) begin
      take_beat(weight_context, weight_layer, weight_data);
    end
    if (weight_valid && !weight_ready) begin
      weight_held_cycles++;
    end
    cycle++;
  end

  // drivers
  always @(negedge clk) begin
    if (snapshot_taken) begin
      snapshot_valid = 1'b0;
      snapshot_taken = 1'b0;
      offers_outstanding--;
    end
    if (type2_taken) begin
      type2_valid = 1'b0;
      type2_taken = 1'b0;
      offers_outstanding--;
    end

    while (offers.size() != 0) begin
      offer_t next;
      bit port_free;
      next = offers[0];
      port_free = next.item.port == PORT_SNAPSHOT ? !snapshot_valid : !type2_valid;
      if (!port_free || (!next.overlap && offers_outstanding != 0)) begin
        break;
      end
      void'(offers.pop_front());
      offers_outstanding++;
      if (next.item.port == PORT_SNAPSHOT) begin
        snapshot_valid = 1'b1;
        snapshot_context = next.item.context_id;
        snapshot_data = next.item.data;
      end else begin
        type2_valid = 1'b1;
        type2_context = next.item.context_id;
        type2_layer = next.item.layer;
        type2_data = next.item.data;
      end
    end

    // random ready with occasional long stalls
    if (weight_hold) begin
      weight_ready = 1'b0;
    end else if (weight_ready_percent >= 100) begin
      weight_ready = 1'b1;
    end else if (weight_stall_remaining != 0) begin
      weight_stall_remaining--;
      weight_ready = 1'b0;
    end else begin
      weight_ready = $urandom_range(99) < weight_ready_percent;
      if ($urandom_range(299) == 0) begin
        weight_stall_remaining = $urandom_range(3000);
      end
    end
  end

  function automatic void offer(port_t port, int context_id, int layer, logic [255:0] data, bit overlap = 1'b0);
    offer_t entry;
    entry.item.port = port;
    entry.item.context_id = 6'(context_id);
    entry.item.layer = 2'(layer);
    entry.item.data = data;
    entry.overlap = overlap;
    offers.push_back(entry);
  endfunction

  function automatic void flush_offers();
    offers.delete();
    offers_outstanding = 0;
    snapshot_taken = 1'b0;
    type2_taken = 1'b0;
    snapshot_valid = 1'b0;
    type2_valid = 1'b0;
  endfunction

  function automatic logic [255:0] random_vector(int magnitude);
    int re [8];
    int im [8];
    for (int p = 0; p < 8; p++) begin
      re[p] = $urandom_range(2 * magnitude) - magnitude;
      im[p] = $urandom_range(2 * magnitude) - magnitude;
    end
    return vector_of(re, im);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_offers_taken(int limit = 20000);
    int waited;
    waited = 0;
    if ($realtime != core_fall_time) @(negedge clk);
    while (offers.size() != 0 || offers_outstanding != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("inputs not taken after %0d cycles (%0d waiting)", limit, offers.size() + offers_outstanding));
        flush_offers();
        return;
      end
    end
  endtask

  task automatic wait_results(int limit = 30000);
    int waited;
    waited = 0;
    while (results_pending.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("%0d results still pending after %0d cycles, the first for context %0d (layer %0d next)",
                        results_pending.size(), limit, results_pending[0].context_id, results_pending[0].next_layer));
        results_pending.delete();
        return;
      end
    end
    results_pending.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Register port

  // Transfers run in one server process. Verilator inlines a task at every
  // call, so the callers only pass the request across.
  bit          config_claimed = 1'b0;
  bit          config_pending = 1'b0;
  bit          config_request_write = 1'b0;
  logic [11:0] config_request_address = '0;
  logic [31:0] config_request_data = '0;
  logic [31:0] config_reply_data = '0;
  bit          config_reply_completed = 1'b0;
  bit          config_reply_in_reset = 1'b0;
  realtime     core_reset_time = 0.0;
  realtime     core_release_time = 0.0;
  realtime     config_raise_time = 0.0;
  realtime     config_ack_time = 0.0;
  longint      config_ack_cycle = 0;

  task automatic config_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit completed);
    bit in_reset;
    config_access_timed(write, address, data, read_data, completed, in_reset);
  endtask

  // in_reset tells that cfg_ack rose while the core was in reset or in its
  // post-reset clear, so the core had answered before the reset acted.
  task automatic config_access_timed(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     output logic [31:0] read_data, output bit completed, output bit in_reset);
    while (config_claimed) begin
      @(negedge cfg_clk);
    end
    config_claimed = 1'b1;
    config_request_write = write;
    config_request_address = address;
    config_request_data = data;
    config_pending = 1'b1;
    wait (!config_pending);
    read_data = config_reply_data;
    completed = config_reply_completed;
    in_reset = config_reply_in_reset;
    config_claimed = 1'b0;
  endtask

  initial begin : config_server
    forever begin
      wait (config_pending);
      if ($realtime != config_fall_time) @(negedge cfg_clk);
      config_transfer(config_request_write, config_request_address, config_request_data, config_reply_data, config_reply_completed,
                      config_reply_in_reset);
      config_pending = 1'b0;
    end
  end

  task automatic config_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed, output bit in_reset);
    int waited;
    completed = 1'b0;
    in_reset = 1'b0;
    read_data = '0;

    waited = 0;
    while (cfg_ack || !cfg_rst_n) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > CONFIG_TIMEOUT) begin
        error($sformatf("register port still busy before a request to 0x%03h", address));
        return;
      end
    end

    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : {20'h5A5A5, address};
    cfg_req = 1'b1;
    config_raise_time = $realtime;

    // An input that ENABLE lets in is counted with the new trigger count.
    if (write && address == ADDRESS_CONTROL && data[0]) begin
      enable_allowed = 1'b1;
      tracked_control = data & 32'h00FF_0FF1;
    end

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > CONFIG_TIMEOUT) begin
        error($sformatf("no cfg_ack for the %s of 0x%03h", pick(write, "write", "read"), address));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);

    config_ack_cycle = cycle;
    config_ack_time = $realtime;
    in_reset = core_quiet || !rst_n;
    read_data = cfg_rdata;
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        completed = 1'b1;
        return;
      end
      waited++;
      if (waited > CONFIG_TIMEOUT) begin
        error($sformatf("cfg_ack stays high after the request to 0x%03h", address));
        return;
      end
    end while (cfg_ack);
    completed = 1'b1;
  endtask

  // the bench's copy of a write that took effect
  function automatic void track_write(logic [11:0] address, logic [31:0] data);
    int context_id;
    if (address == ADDRESS_CONTROL) begin
      tracked_control = data & 32'h00FF_0FF1;
      if (!data[0]) begin
        enable_allowed = 1'b0;
      end
    end else if (address == ADDRESS_COMMAND) begin
      context_id = int'(data[5:0]);
      if (context_id >= CONTEXTS || !(data[9:8] inside {OPERATION_COMPUTE, OPERATION_CLEAR})) begin
        tracked_flags |= FLAG_BAD_COMMAND;
      end else if (data[9:8] == OPERATION_COMPUTE) begin
        trigger(6'(context_id));
      end
    end else if (address == ADDRESS_FLAGS) begin
      tracked_flags &= ~(data & 32'h0000_0F07);
    end else if (address >= ADDRESS_RANK && address < ADDRESS_RANK + 64) begin
      context_id = int'(address - ADDRESS_RANK);
      if (context_id >= CONTEXTS || data[2:0] < 1 || data[2:0] > 4) begin
        tracked_flags |= FLAG_BAD_RANK;
      end else begin
        tracked_rank[context_id] = int'(data[2:0]);
      end
    end else if (address >= ADDRESS_COUNT && address < ADDRESS_COUNT + CONTEXTS) begin
      tracked_count[int'(address - ADDRESS_COUNT)] = int'(data[7:0]);
    end
  endfunction

  // A write acknowledged in a core reset or its clear took effect before the
  // reset, which then undid it.
  task automatic config_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit completed;
    bit in_reset;
    config_access_timed(1'b1, address, data, read_data, completed, in_reset);
    if (!completed) begin
      error($sformatf("write of 0x%08h to 0x%03h did not complete", data, address));
    end else if (!in_reset) begin
      track_write(address, data);
    end
  endtask

  task automatic config_read(logic [11:0] address, output logic [31:0] data);
    bit completed;
    config_access(1'b0, address, '0, data, completed);
    if (!completed) begin
      error($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  task automatic config_check(logic [11:0] address, logic [31:0] expected, string name = "");
    logic [31:0] data;
    config_read(address, data);
    if (data !== expected) begin
      error($sformatf("read of %s (0x%03h) returned 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  task automatic check_flags(string when);
    logic [31:0] data;
    config_read(ADDRESS_FLAGS, data);
    if (data !== tracked_flags) begin
      error($sformatf("FLAGS %s read 0x%03h, expected 0x%03h", when, data, tracked_flags));
    end
  endtask

  task automatic check_counters(string when);
    config_check(ADDRESS_SNAPSHOTS, tracked_snapshots, {"SNAPSHOTS ", when});
    config_check(ADDRESS_TYPE2S, tracked_type2s, {"TYPE2S ", when});
    config_check(ADDRESS_DROPPED, tracked_dropped, {"DROPPED ", when});
    config_check(ADDRESS_RESULTS, tracked_results, {"RESULTS ", when});
  endtask

  // Inputs accepted at the port may still wait for the updater, so register
  // writes that jobs capture are held until the counters show every job applied.
  task automatic wait_applied(int limit = 100);
    logic [31:0] snapshots;
    logic [31:0] type2s;
    wait_offers_taken();
    if (inputs_applied) begin
      return;
    end
    accepted_at_check = accepted_log.size();
    for (int attempt = 0; attempt < limit; attempt++) begin
      config_read(ADDRESS_SNAPSHOTS, snapshots);
      config_read(ADDRESS_TYPE2S, type2s);
      if (snapshots == tracked_snapshots && type2s == tracked_type2s) begin
        // the last job may still be writing its entries
        wait_cycles(48);
        inputs_applied = offers.size() == 0 && offers_outstanding == 0 && accepted_log.size() == accepted_at_check;
        return;
      end
    end
    error($sformatf("applied inputs stay at %0d snapshots and %0d Type II, %0d and %0d were accepted",
                    snapshots, type2s, tracked_snapshots, tracked_type2s));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset(int cycles);
    if ($realtime != core_fall_time) @(negedge clk);
    rst_n = 1'b0;
    core_reset_time = $realtime;
    @(negedge clk);
    tracker_reset();
    weight_unexpected_reported = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic config_reset(int cycles);
    if ($realtime != config_fall_time) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // both resets from power-up, then the post-reset clear
  task automatic start_block();
    fork
      core_reset(8);
      config_reset(4);
    join
    wait_clear();
  endtask

  task automatic wait_clear();
    if ($realtime != core_fall_time) @(negedge clk);
    while (core_quiet) begin
      @(negedge clk);
    end
    config_check(ADDRESS_STATUS, STATUS_READY, "STATUS after the clear");
  endtask

  task automatic finish_run();
    int total;
    if (results_pending.size() != 0) begin
      error($sformatf("%0d results never left, the first for context %0d", results_pending.size(), results_pending[0].context_id));
    end
    if (expected_results.size() != 0) begin
      error($sformatf("%0d results of the model's vectors were never triggered", expected_results.size()));
    end
    if (unchecked_results != 0) begin
      $display("NOTE %0d results were checked for context, layer and order only", unchecked_results);
    end
    $display("%0d weight beats in %0d results, %0d cycles with a beat held by weight_ready",
             beats_taken, results_done.size(), weight_held_cycles);
    $display("orthonormality: %0d layers and %0d pairs, worst squared norm error %0.5f, worst inner product %0.5f",
             orthonormal_layers, orthonormal_pairs, worst_norm_error, worst_inner_product);
    total = errors + protocol_failures;
    $display("run %s: %0d cycles, %0d errors, %0d protocol failures", test_name, cycle, errors, protocol_failures);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Model cases

  localparam int CASE_WORDS = 1024;

  // An updater job starts at least one cycle after its input is accepted
  // and runs one entry per cycle.
  localparam int JOB_CYCLES = 36;
  int write_margins [$];

  localparam logic [7:0] KIND_SNAPSHOT = 8'h01;
  localparam logic [7:0] KIND_TYPE2    = 8'h02;
  localparam logic [7:0] KIND_WRITE    = 8'h03;
  localparam logic [7:0] KIND_READ     = 8'h04;
  localparam logic [7:0] KIND_WAIT     = 8'h05;
  localparam logic [7:0] KIND_WRITE_NOW = 8'h06;
  localparam logic [7:0] KIND_END      = 8'h0F;

  logic [287:0] case_stimulus [CASE_WORDS];
  logic [271:0] case_weights [CASE_WORDS];
  logic [47:0]  case_reads [CASE_WORDS];
  int           case_length = 0;
  int           beats_taken = 0;

  // Resets injected after given inputs of a case, while its inputs stream
  typedef enum {
    INJECT_CORE,
    INJECT_BOTH,
    INJECT_CONFIG
  } inject_t;

  typedef struct {
    inject_t kind;
    int      after_input;
    int      offset;
  } injection_t;

  injection_t injections [$];
  bit         case_aborted = 1'b0;

  task automatic load_case(string name);
    int beat_count;
    expected_t expected;
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_stimulus[i] = '0;
      case_weights[i] = '0;
      case_reads[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".stimulus.hex"}, case_stimulus);
    $readmemh({"tests/cases/", name, ".weights.hex"}, case_weights);
    $readmemh({"tests/cases/", name, ".reads.hex"}, case_reads);

    case_length = 0;
    while (case_length < CASE_WORDS && case_stimulus[case_length][287:280] != KIND_END) begin
      case_length++;
    end
    if (case_length == CASE_WORDS) begin
      error($sformatf("case %s has no end word", name));
      case_length = 0;
      return;
    end

    // group the beats into results, layer 0 first
    beat_count = int'(case_stimulus[case_length][31:0]);
    expected_results.delete();
    for (int i = 0; i < beat_count; i++) begin
      logic [5:0]   context_id;
      logic [1:0]   layer;
      logic [255:0] data;
      context_id = case_weights[i][269:264];
      layer = case_weights[i][257:256];
      data = case_weights[i][255:0];
      if (layer == 0) begin
        if (i != 0) begin
          expected_results.push_back(expected);
        end
        expected.context_id = context_id;
        expected.rank = 0;
        expected.layers = '0;
        expected.floors = '0;
      end
      expected.layers[256*layer +: 256] = data;
      expected.floors[layer] = data == '0;
      expected.rank++;
    end
    if (beat_count != 0) begin
      expected_results.push_back(expected);
    end
  endtask

  string case_request_name = "";
  bit    case_pending = 1'b0;

  task automatic play_case(string name);
    case_request_name = name;
    case_pending = 1'b1;
    wait (!case_pending);
  endtask

  initial begin : case_server
    forever begin
      wait (case_pending);
      play_case_events(case_request_name);
      case_pending = 1'b0;
    end
  end

  task automatic play_case_events(string name);
    int read_index;
    int beats_at_start;
    int inputs;
    logic [287:0] word;
    logic [31:0] data;

    load_case(name);
    results_from_model = 1'b1;
    beats_at_start = beats_taken;
    read_index = 0;
    inputs = 0;
    case_aborted = 1'b0;
    $display("case %s: %0d events, %0d results expected, from cycle %0d", name, case_length, expected_results.size(), cycle);

    for (int i = 0; i < case_length; i++) begin
      word = case_stimulus[i];
      case (word[287:280])
        KIND_SNAPSHOT: begin
          offer(PORT_SNAPSHOT, int'(word[265:260]), 0, word[255:0]);
          inputs++;
        end
        KIND_TYPE2: begin
          offer(PORT_TYPE2, int'(word[265:260]), int'(word[257:256]), word[255:0]);
          inputs++;
        end
        KIND_WRITE: begin
          wait_applied();
          config_write(word[279:268], word[31:0]);
        end
        // lands while the job of the input before it runs
        KIND_WRITE_NOW: begin
          wait_offers_taken();
          config_write(word[279:268], word[31:0]);
          if (config_ack_cycle - accepted_log[accepted_log.size() - 1].accept_cycle > JOB_CYCLES) begin
            error($sformatf("case %s event %0d: the write was acknowledged %0d cycles after its input, past that input's job",
                            name, i, config_ack_cycle - accepted_log[accepted_log.size() - 1].accept_cycle));
          end
          write_margins.push_back(int'(config_ack_cycle - accepted_log[accepted_log.size() - 1].accept_cycle));
        end
        KIND_READ: begin
          wait_applied();
          config_read(word[279:268], data);
          if (case_reads[read_index][43:32] != word[279:268]) begin
            error($sformatf("case %s read %0d is of 0x%03h in the stimulus and 0x%03h in the reads",
                            name, read_index, word[279:268], case_reads[read_index][43:32]));
          end else if (data !== case_reads[read_index][31:0]) begin
            error($sformatf("case %s read %0d of 0x%03h returned 0x%08h, the model gives 0x%08h",
                            name, read_index, word[279:268], data, case_reads[read_index][31:0]));
          end
          read_index++;
        end
        KIND_WAIT: begin
          wait_offers_taken();
          wait_beats(beats_at_start + int'(word[63:32]));
          wait_cycles(int'(word[31:0]));
        end
        default: begin
          error($sformatf("case %s event %0d has kind 0x%02h", name, i, word[287:280]));
        end
      endcase
      if (injections.size() != 0 && injections[0].after_input == inputs) begin
        inject(injections.pop_front());
        if (case_aborted) begin
          injections.delete();
          $display("case %s stopped by a core reset at cycle %0d", name, cycle);
          results_from_model = 1'b0;
          return;
        end
      end
    end

    wait_offers_taken();
    wait_results();
    if (read_index != int'(case_stimulus[case_length][63:32])) begin
      error($sformatf("case %s made %0d reads, its end word gives %0d", name, read_index, case_stimulus[case_length][63:32]));
    end
    if (beats_taken - beats_at_start != int'(case_stimulus[case_length][31:0])) begin
      error($sformatf("case %s produced %0d weight beats, the model gives %0d",
                      name, beats_taken - beats_at_start, case_stimulus[case_length][31:0]));
    end
    results_from_model = 1'b0;
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  task automatic wait_beats(int count, int limit = 30000);
    int waited;
    waited = 0;
    while (beats_taken < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("%0d weight beats after %0d cycles, %0d expected", beats_taken, limit, count));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences

  int check_entries [3] = '{0, 13, 35};

  // the sampled entries of a context that holds only the outer product hh^H
  task automatic check_outer_product(int context_id, logic [255:0] h);
    foreach (check_entries[n]) begin
      logic [63:0] expected;
      expected = outer_product_entry(h, check_entries[n]);
      config_check(covariance_address(context_id, check_entries[n], 0), expected[31:0],
                   $sformatf("entry %0d of context %0d", check_entries[n], context_id));
      config_check(covariance_address(context_id, check_entries[n], 1), expected[63:32],
                   $sformatf("entry %0d of context %0d", check_entries[n], context_id));
    end
  endtask
  logic [11:0] unmapped_addresses [6] = '{12'hD80, 12'hDFF, 12'hE08, 12'hE3F, 12'hEC0, 12'hFFF};

  // an offer raised directly, so it is on the port in the first cycle
  function automatic void offer_now(port_t port, int context_id, logic [255:0] data);
    offers_outstanding++;
    if (port == PORT_SNAPSHOT) begin
      snapshot_valid = 1'b1;
      snapshot_context = 6'(context_id);
      snapshot_data = data;
    end else begin
      type2_valid = 1'b1;
      type2_context = 6'(context_id);
      type2_layer = 2'd0;
      type2_data = data;
    end
  endfunction

  task automatic wait_request_raised();
    while (!cfg_req) begin
      @(negedge clk);
    end
  endtask

  // Register port reset a given number of cfg_clk edges after the request rises
  task automatic config_reset_on_request(int edges);
    if ($realtime != config_fall_time) @(negedge cfg_clk);
    while (!cfg_req) begin
      @(negedge cfg_clk);
    end
    repeat (edges) @(negedge cfg_clk);
    config_reset(CONFIG_RESET_CYCLES);
  endtask

  task automatic check_reset_values(string when);
    config_check(ADDRESS_CONTROL, CONTROL_RESET, {"CONTROL ", when});
    config_check(ADDRESS_STATUS, STATUS_READY, {"STATUS ", when});
    config_check(ADDRESS_FLAGS, '0, {"FLAGS ", when});
    check_counters(when);
    config_check(ADDRESS_RANK + 9, 32'd4, {"RANK[9] ", when});
    config_check(ADDRESS_COUNT + 0, '0, {"COUNT[0] ", when});
    config_check(ADDRESS_COUNT + 7, '0, {"COUNT[7] ", when});
    config_check(covariance_address(0, 0, 0), '0, {"covariance of context 0 ", when});
    config_check(covariance_address(7, 35, 0), '0, {"covariance of context 7 ", when});
  endtask

  // Core reset, alone or with the register port reset, at their least
  // lengths while inputs stream, a compute runs and a read is in flight.
  task automatic inject_core_reset(bit both, int offset);
    logic [31:0] data;
    logic [31:0] earlier;
    bit completed;
    bit in_reset;
    bit request_done;
    realtime ack_time;
    earlier = tracked_control;
    request_done = 1'b0;
    $display("%s reset %0d cycles into a read of CONTROL, cycle %0d", pick(both, "both", "core"), offset, cycle);
    fork
      begin
        config_access_timed(1'b0, ADDRESS_CONTROL, '0, data, completed, in_reset);
        ack_time = config_ack_time;
        if (!both && !completed) begin
          error("read in flight at a core reset never completed");
        end
        request_done = 1'b1;
      end
      begin
        wait_request_raised();
        wait_cycles(offset);
        fork
          begin
            core_reset(CORE_RESET_CYCLES);
            flush_offers();
            offer_now(PORT_SNAPSHOT, 9, random_vector(30000));
            offer_now(PORT_TYPE2, 9, random_vector(30000));

            // inputs held through the reset may be withdrawn only in the clear
            wait_cycles(100);
            if (!core_quiet) begin
              error("post-reset clear over 100 cycles after the reset");
            end
            flush_offers();
          end
          begin
            if (both) begin
              config_reset(CONFIG_RESET_CYCLES);
              config_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL in the first cycle after both resets");
            end
          end
        join
        if (!both) begin
          while (!request_done) begin
            @(negedge cfg_clk);
          end
          config_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL in the first cycle after the core reset");
        end
      end
    join
    if (completed) begin
      check_read_across_reset(in_reset || ack_time < core_reset_time, data, earlier, CONTROL_RESET,
                              $sformatf("read of CONTROL with a core reset %0d cycles in", offset));
    end
    wait_clear();
    check_reset_values("after the reset");
  endtask

  // A read that the core answered before its reset returns its own data. Any
  // other is served after the clear and returns the value after the clear.
  function automatic void check_read_across_reset(bit answered, logic [31:0] data, logic [31:0] earlier,
                                                  logic [31:0] cleared, string name);
    if (answered && data !== earlier) begin
      error($sformatf("%s was acknowledged before the clear ended with 0x%08h, not its own data 0x%08h",
                      name, data, earlier));
    end
    if (!answered && data !== cleared) begin
      error($sformatf("%s was served after the clear with 0x%08h, not the value 0x%08h after the clear",
                      name, data, cleared));
    end
  endfunction

  // The core has not answered a request whose undisturbed cfg_ack would rise
  // 4 or more cfg_clk cycles after the second clk edge that samples rst_n low.
  // The bench raises cfg_req and sees cfg_ack half a cfg_clk cycle after the
  // edges that the port samples them on.
  function automatic bit unanswered_at_reset(realtime raise_time, realtime undisturbed_ns);
    realtime reset_edge;
    reset_edge = core_reset_time + 1.5 * clock_period_ns;
    return raise_time + undisturbed_ns - CONFIG_PERIOD_NS / 2.0 - reset_edge >= 4.0 * CONFIG_PERIOD_NS + 0.1;
  endfunction

  // A request served after a core reset completes within 5 cfg_clk cycles of
  // the end of the clear, or within 11 for a write, which the core may hand
  // back to the register port once. Reads, register writes and commands are
  // counted apart.
  real served_latest [3] = '{0.0, 0.0, 0.0};

  function automatic void check_served_in_time(bit write, logic [11:0] address, realtime ack_time, string name);
    realtime clear_end;
    real     late;
    int      kind;
    clear_end = core_release_time + (0.5 + CLEAR_CYCLES) * clock_period_ns;
    late = (ack_time - CONFIG_PERIOD_NS / 2.0 - clear_end) / CONFIG_PERIOD_NS;
    if (late > (write ? 11.0 : 5.0) + 0.05) begin
      error($sformatf("%s was served %0.2f cfg_clk cycles after the clear ended, over %0d", name, late, write ? 11 : 5));
    end
    kind = !write ? 0 : address == ADDRESS_COMMAND ? 2 : 1;
    served_latest[kind] = late > served_latest[kind] ? late : served_latest[kind];
  endfunction

  // Register port reset while the core streams, at offset cfg_clk cycles
  // into a transfer, then a read of another register in the first cycle.
  task automatic inject_config_reset(int offset);
    logic [31:0] data;
    logic [31:0] control_before;
    bit completed;
    control_before = tracked_control;
    fork
      begin
        if (offset % 2 == 0) begin
          config_access(1'b0, ADDRESS_CONTROL, '0, data, completed);
          if (completed && data !== control_before) begin
            error($sformatf("read of CONTROL around a register port reset returned 0x%08h", data));
          end
        end else begin
          config_access(1'b1, ADDRESS_COUNT + 45, 32'h5A, data, completed);
        end
      end
      config_reset_on_request(offset);
    join
    config_check(ADDRESS_COUNT + 45, 32'h5A, $sformatf("COUNT[45] in the first cycle after a register port reset %0d cycles into a %s",
                                                      offset, pick(offset % 2 == 0, "read", "write")));
  endtask

  task automatic inject(injection_t injection);
    case (injection.kind)
      INJECT_CORE: begin
        wait_cycles($urandom_range(200));
        inject_core_reset(1'b0, injection.offset);
        case_aborted = 1'b1;
      end
      INJECT_BOTH: begin
        wait_cycles($urandom_range(200));
        inject_core_reset(1'b1, injection.offset);
        case_aborted = 1'b1;
      end
      default: begin
        inject_config_reset(injection.offset);
      end
    endcase
  endtask

  // clk falling edges from a raised request to cfg_ack, for an undisturbed read
  task automatic measure_read_cycles(logic [11:0] address, output int cycles);
    logic [31:0] data;
    bit completed;
    cycles = 0;
    fork
      config_access(1'b0, address, '0, data, completed);
      begin
        wait_request_raised();
        while (!cfg_ack) begin
          @(negedge clk);
          cycles++;
        end
      end
    join
  endtask

  // Core reset, or both resets, in each core cycle of a read, a write and a
  // compute command. A request that the core answered before the reset acted
  // keeps its own data, and the reset then undoes its effect. Any other is
  // served after the clear and takes effect then, unless a register port
  // reset abandoned it. When cfg_ack rose tells which of the two a trial met.
  task automatic sweep_core_reset(bit both, int cycles);
    logic [31:0] data;
    logic [31:0] request_data;
    logic [11:0] request_address;
    logic [255:0] h;
    bit completed;
    bit in_reset;
    bit answered;
    bit served;
    realtime ack_time;
    realtime raise_time;
    realtime undisturbed_ns;
    int answer_cycles;
    int first_answered [3];
    string name;
    first_answered = '{-1, -1, -1};
    for (int offset = 0; offset < cycles; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: begin
            name = "read of RANK[7]";
            request_address = ADDRESS_RANK + 7;
            request_data = '0;
          end
          1: begin
            name = "write of RANK[7]";
            request_address = ADDRESS_RANK + 7;
            request_data = 32'd3;
          end
          default: begin
            name = "compute command";
            request_address = ADDRESS_COMMAND;
            request_data = command_word(OPERATION_COMPUTE, 7);
          end
        endcase
        config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
        config_write(ADDRESS_COUNT + 7, 32'h5A);
        config_write(ADDRESS_RANK + 7, 32'd2);
        undisturbed_ns = config_ack_time - config_raise_time;
        if (kind == 0) begin
          measure_read_cycles(ADDRESS_RANK + 7, answer_cycles);
          undisturbed_ns = config_ack_time - config_raise_time;
        end
        fork
          begin
            config_access_timed(kind != 0, request_address, request_data, data, completed, in_reset);
            ack_time = config_ack_time;
          end
          begin
            wait_request_raised();
            raise_time = config_raise_time;
            wait_cycles(offset);
            fork
              core_reset(CORE_RESET_CYCLES);
              if (both) begin
                config_reset(CONFIG_RESET_CYCLES);
              end
            join
            config_check(ADDRESS_CONTROL, CONTROL_RESET, $sformatf("CONTROL read first after a reset %0d cycles into a %s", offset, name));
          end
        join
        answered = completed && (in_reset || ack_time < core_reset_time);
        served = completed && !answered;
        if (!both && !completed) begin
          error($sformatf("%s in flight at a core reset %0d cycles in never completed", name, offset));
        end

        // The core sees a request no sooner than three clk edges after the
        // port samples it, while a reset 0 or 1 cycles in acts by then.
        if (!both && offset <= 1 && answered) begin
          error($sformatf("%s met by a core reset %0d cycles in was acknowledged before the clear ended, before the core could answer it",
                          name, offset));
        end
        // the compute command may wait longer than a register write, so it has no undisturbed time
        if (!both && kind != 2 && answered && unanswered_at_reset(raise_time, undisturbed_ns)) begin
          error($sformatf("%s met by a core reset %0d cycles in was acknowledged before the clear ended, though its cfg_ack was due %0.2f cfg_clk cycles after the reset acted",
                          name, offset, (raise_time + undisturbed_ns - CONFIG_PERIOD_NS / 2.0 - core_reset_time - 1.5 * clock_period_ns) / CONFIG_PERIOD_NS));
        end
        if (served) begin
          check_served_in_time(kind != 0, request_address, ack_time, $sformatf("%s met by a core reset %0d cycles in", name, offset));
        end
        if (answered && first_answered[kind] < 0) begin
          first_answered[kind] = offset;
        end
        if (!answered && first_answered[kind] >= 0) begin
          error($sformatf("%s met by a core reset %0d cycles in was not answered before it, though one %0d cycles in was",
                          name, offset, first_answered[kind]));
        end
        if (kind == 0 && completed) begin
          check_read_across_reset(answered, data, 32'd2, 32'd4, $sformatf("%s with a core reset %0d cycles in", name, offset));
        end

        // The core answers at least two cfg_clk cycles before cfg_ack rises,
        // so a reset that acts from 8 to 3 cycles before cfg_ack would have
        // risen meets a read that the core has answered, and its data must come back.
        if (!both && kind == 0 && offset >= answer_cycles - 8 && offset <= answer_cycles - 3 && !(answered && data === 32'd2)) begin
          error($sformatf("read of RANK[7] answered before a core reset %0d cycles in (cfg_ack after %0d) returned 0x%08h %s",
                          offset, answer_cycles, data, pick(answered, "before the clear ended", "after the clear")));
        end

        // a request served after the clear takes effect
        if (served && kind != 0) begin
          if (kind == 2) begin
            expect_zero_result(7, tracked_rank[7]);
          end
          track_write(request_address, request_data);
        end
        if (served && kind == 2) begin
          wait_results();
          check_flags($sformatf("after a compute command served after a core reset %0d cycles in", offset));
        end
        wait_clear();
        config_check(ADDRESS_COUNT + 7, '0, $sformatf("COUNT[7] after a reset %0d cycles into a %s", offset, name));
        config_check(ADDRESS_RANK + 7, 32'(tracked_rank[7]), $sformatf("RANK[7] after a reset %0d cycles into a %s", offset, name));
        config_check(ADDRESS_CONTROL, CONTROL_RESET, $sformatf("CONTROL after a reset %0d cycles into a %s", offset, name));
        config_check(ADDRESS_RESULTS, tracked_results, $sformatf("RESULTS after a reset %0d cycles into a %s", offset, name));

        // a snapshot with k = 0 from the cleared state leaves its outer product
        config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
        h = random_vector(32768);
        offer(PORT_SNAPSHOT, 7, 0, h);
        wait_applied();
        check_outer_product(7, h);
      end
    end
    $display("%s reset in the first %0d cycles of a request: answered before it from %0d cycles in for a read, %0d for a write, %0d for a command",
             pick(both, "both", "core"), cycles, first_answered[0], first_answered[1], first_answered[2]);
    $display("requests served after the clear: a read within %0.2f cfg_clk cycles of its end, a register write within %0.2f, a command within %0.2f",
             served_latest[0], served_latest[1], served_latest[2]);
  endtask

  // A request raised a given number of clk cycles after rst_n falls, on
  // the next cfg_clk edge, in a core reset of a given length
  task automatic access_in_core_reset(int length, int delay, bit write, logic [11:0] address, logic [31:0] data,
                                      output logic [31:0] read_data, output bit served);
    bit completed;
    bit in_reset;
    fork
      core_reset(length);
      begin
        wait (!rst_n);
        wait_cycles(delay);
        config_access_timed(write, address, data, read_data, completed, in_reset);
      end
    join
    served = completed && !in_reset;
    if (!served) begin
      error($sformatf("%s 0x%03h raised %0d cycles into a core reset of %0d was %s",
                      pick(write, "write of", "read of"), address, delay, length,
                      pick(completed, $sformatf("acknowledged before the clear ended, with 0x%08h", read_data), "never acknowledged")));
      return;
    end
    check_served_in_time(write, address, config_ack_time, $sformatf("%s 0x%03h raised %0d cycles into a core reset", pick(write, "write of", "read of"), address, delay));
    if (write) begin
      track_write(address, data);
    end
  endtask

  // Requests raised in a core reset or its clear, and a command that waits at
  // the register port when the reset comes, are served after the clear.
  task automatic requests_in_core_reset();
    logic [31:0] data;
    bit completed;
    bit in_reset;
    bit served;

    // a read of CONTROL raised 1 to 4 cycles into a reset of 5, on the next cfg_clk edge
    for (int delay = 1; delay <= 4; delay++) begin
      config_write(ADDRESS_CONTROL, control_word(1'b1, 7, 1, 0));
      config_check(ADDRESS_CONTROL, 32'h0000_0171, "CONTROL before a core reset");
      access_in_core_reset(5, delay, 1'b0, ADDRESS_CONTROL, '0, data, served);
      if (served && data !== CONTROL_RESET) begin
        error($sformatf("read of CONTROL raised %0d cycles into a core reset returned 0x%08h, expected 0x%08h", delay, data, CONTROL_RESET));
      end
      wait_clear();
    end

    for (int delay = 1; delay <= 8; delay++) begin
      config_write(ADDRESS_RANK + 5, 32'd2);
      access_in_core_reset(8, delay, 1'b1, ADDRESS_RANK + 5, 32'd3, data, served);
      wait_clear();
      config_check(ADDRESS_RANK + 5, 32'd3, $sformatf("RANK[5] after its write raised %0d cycles into a core reset", delay));
    end

    access_in_core_reset(8, 2, 1'b1, ADDRESS_CONTROL, control_word(1'b1, 7, 1, 0), data, served);
    wait_clear();
    config_check(ADDRESS_CONTROL, 32'h0000_0171, "CONTROL after its write raised 2 cycles into a core reset");
    config_write(ADDRESS_CONTROL, CONTROL_RESET);

    // Three computes take the shadow slots and hold their layers, a fourth
    // waits in the command queue and a fifth at the register port.
    for (int length = CORE_RESET_CYCLES; length <= 10; length++) begin
      weight_hold = 1'b1;
      for (int c = 40; c < 44; c++) begin
        expect_zero_result(6'(c), tracked_rank[c]);
        config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, c));
      end
      completed = 1'b0;
      fork
        config_access_timed(1'b1, ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 45), data, completed, in_reset);
        begin
          wait_request_raised();
          wait_cycles(100);
          if (completed) begin
            error("a compute command behind a full command queue was acknowledged before a slot was free");
          end
          core_reset(length);
          weight_hold = 1'b0;
        end
      join
      if (!completed || in_reset) begin
        error($sformatf("a compute command waiting at the register port through a core reset of %0d cycles was %s",
                        length, pick(completed, "acknowledged before the clear ended", "never acknowledged")));
      end else begin
        check_served_in_time(1'b1, ADDRESS_COMMAND, config_ack_time, "compute command waiting at the register port through a core reset");
        expect_zero_result(45, tracked_rank[45]);
        track_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 45));
      end
      wait_results();
      check_flags($sformatf("after a compute command served after a core reset of %0d cycles", length));
      check_counters($sformatf("after a compute command served after a core reset of %0d cycles", length));
    end
    $display("requests served after the clear: a read within %0.2f cfg_clk cycles of its end, a register write within %0.2f, a command within %0.2f",
             served_latest[0], served_latest[1], served_latest[2]);
  endtask

  // Compute command in flight at a register port reset runs at most once
  task automatic sweep_config_reset_command(int cycles);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] results_before;
    bit completed;
    for (int offset = 0; offset < cycles; offset++) begin
      config_read(ADDRESS_RESULTS, results_before);
      fork
        config_access(1'b1, ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 44), data, completed);
        config_reset_on_request(offset);
      join
      wait_cycles(100);
      config_read(ADDRESS_STATUS, status);
      if (status[1]) begin
        expect_zero_result(44, tracked_rank[44]);
        trigger(44);
        wait_results();
        config_check(ADDRESS_RESULTS, results_before + 1, "RESULTS after a compute command cut by a register port reset");
      end else begin
        wait_cycles(1500);
        config_check(ADDRESS_RESULTS, results_before, "RESULTS after a compute command lost to a register port reset");
      end
      $display("register port reset %0d cycles into a compute command: the command %s", offset, pick(status[1], "ran", "was dropped"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Workload figures

  task automatic report_workload(int period_snapshots);
    int first;
    int last;
    int measured;
    longint longest;
    real interval;
    last = snapshot_times.size() - 1;
    first = last - period_snapshots + 1;
    if (first < 0) begin
      error($sformatf("only %0d snapshots were accepted", last + 1));
      return;
    end
    interval = real'(snapshot_times[last] - snapshot_times[first]) / real'(last - first);
    $display("FIGURE snapshot_interval %0.2f", interval);
    $display("FIGURE workload_start_ns %0.1f", (real'(snapshot_times[first]) + 0.5) * clock_period_ns);
    $display("FIGURE workload_end_ns %0.1f", (real'(snapshot_times[last]) + 0.5) * clock_period_ns);

    longest = 0;
    measured = 0;
    foreach (results_done[i]) begin
      if (results_done[i].rank == 4 && (i == 0 || results_done[i].trigger_cycle > results_done[i - 1].finish_cycle)) begin
        measured++;
        if (results_done[i].finish_cycle - results_done[i].trigger_cycle > longest) begin
          longest = results_done[i].finish_cycle - results_done[i].trigger_cycle;
        end
      end
    end
    $display("%0d of %0d results were triggered with the engine idle", measured, results_done.size());
    if (measured == 0) begin
      error("no rank-4 context was triggered after the previous one had left");
    end
    $display("FIGURE context_cycles %0d", longest);
  endtask

  // One Type II vector after every nine snapshots, for contexts the snapshots never touch
  task automatic workload_mixed(int snapshots);
    int first;
    int last;
    first = snapshot_times.size();
    for (int n = 0; n < snapshots; n++) begin
      offer(PORT_SNAPSHOT, n % 12, 0, random_vector(3000), 1'b1);
      if (n % 9 == 8) begin
        offer(PORT_TYPE2, 12 + (n / 9) % 12, 0, random_vector(3000), 1'b1);
      end
    end
    wait_offers_taken(40000);
    last = snapshot_times.size() - 1;
    if (last - first < 100) begin
      error("too few snapshots in the mixed workload");
      return;
    end
    $display("FIGURE snapshot_interval_mixed %0.2f", real'(snapshot_times[last] - snapshot_times[first]) / real'(last - first));
    wait_results();
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    watchdog_cycles = 90000;
    start_block();
    play_case("workload");
    report_workload(480);
    workload_mixed(216);
  endtask

  task automatic test_basic();
    watchdog_cycles = 40000;
    start_block();
    play_case("basic");
  endtask

  // a cleared context leaves as zero layers with their FLOOR flags
  task automatic compute_after_clear(int context_id, int rank);
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    config_write(ADDRESS_RANK + context_id, rank);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_CLEAR, context_id));
    wait_cycles(80);
    for (int e = 0; e < ENTRIES; e += 7) begin
      config_check(covariance_address(context_id, e, 0), '0, $sformatf("entry %0d of context %0d after a clear", e, context_id));
    end
    expect_zero_result(6'(context_id), rank);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, context_id));
    wait_results();
    check_flags("after a compute of a cleared context");
  endtask

  // A single snapshot with k = 0 leaves a rank-1 covariance, computed here at
  // rank 4. The weight monitor checks that the layers that are not floored
  // are orthonormal. This beam leaves a second column just above the floor.
  task automatic rank_one_at_rank_four();
    int re [8] = '{11212, 11207, 11210, 11205, 11205, 11212, 11205, 11206};
    int im [8] = '{3, 3, 1, -1, 3, 1, 1, -1};
    logic [255:0] h;
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    h = vector_of(re, im);
    offer(PORT_SNAPSHOT, 12, 0, h);
    wait_applied();
    check_outer_product(12, h);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 12));
    wait_results();
    if (results_done.size() == 0 || results_done[results_done.size() - 1].context_id != 12) begin
      error("the compute of the rank-1 context left no result");
    end else begin
      $display("rank-1 context at rank 4: floored layers %b", results_done[results_done.size() - 1].floors);
    end
    check_flags("after the compute of a rank-1 context at rank 4");
  endtask

  // FLOOR[l] rises when a zero layer l leaves, so a write of one that lands
  // while the layer waits on the port clears nothing.
  task automatic floor_at_transfer();
    logic [255:0] h;
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    config_write(ADDRESS_RANK + 13, 32'd1);
    weight_hold = 1'b1;
    expect_zero_result(13, 1);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 13));
    wait_weight_offered(13);
    config_write(ADDRESS_FLAGS, 32'h100);
    weight_hold = 1'b0;
    wait_results();
    config_check(ADDRESS_FLAGS, 32'h100, "FLAGS after FLOOR[0] was cleared while its zero layer waited on the port");

    // The zero layer of context 15 computes while layer 0 of context 14
    // waits on the port, and its flag must wait for its own transfer.
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    h = random_vector(20000);
    offer(PORT_SNAPSHOT, 14, 0, h);
    wait_applied();
    config_write(ADDRESS_RANK + 14, 32'd1);
    config_write(ADDRESS_RANK + 15, 32'd1);
    weight_hold = 1'b1;
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 14));
    expect_zero_result(15, 1);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 15));
    wait_weight_offered(14);
    wait_cycles(1500);
    config_check(ADDRESS_FLAGS, '0, "FLAGS while a zero layer waits behind another context's layer");
    weight_hold = 1'b0;
    wait_results();
    config_check(ADDRESS_FLAGS, 32'h100, "FLAGS after the zero layer left");
    check_flags("after the zero layer left");
  endtask

  task automatic wait_weight_offered(int context_id, int limit = 5000);
    int waited;
    waited = 0;
    while (!(weight_valid && weight_context == 6'(context_id) && weight_layer == 2'd0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("layer 0 of context %0d not offered within %0d cycles", context_id, limit));
        return;
      end
    end
  endtask

  task automatic test_extremes();
    watchdog_cycles = 40000;
    start_block();
    play_case("extremes");
    compute_after_clear(1, 3);
    compute_after_clear(8, 1);
    rank_one_at_rank_four();
    floor_at_transfer();
  endtask

  // A RANK write meets a triggering Type II vector, which is offered in each
  // cycle around the write. The vector triggers at the old rank of 2, or not
  // at all once the new rank of 4 has taken effect. Its data are zero, so the
  // covariance stays zero and a trigger leaves zero layers.
  // The two clocks drift by about one clk cycle in 20,000, which can move the
  // write by a cycle against the offers within one sweep, so the sweep runs
  // twice. A single step of the drift then leaves one sweep whole.
  localparam int RACE_OFFSETS = 16;

  task automatic rank_race();
    logic [31:0] status;
    int triggered;
    int offset;
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    triggered = 0;
    for (int trial = 0; trial < 2 * RACE_OFFSETS; trial++) begin
      offset = trial % RACE_OFFSETS;
      config_write(ADDRESS_RANK + 20, 32'd2);
      free_order = 1'b1;
      collected.delete();
      fork
        config_write(ADDRESS_RANK + 20, 32'd4);
        begin
          wait_request_raised();
          wait_cycles(offset);
          offer(PORT_TYPE2, 20, 1, '0);
        end
      join
      wait_offers_taken();
      do begin
        config_read(ADDRESS_STATUS, status);
      end while (status[1]);
      wait_cycles(20);
      free_order = 1'b0;

      if (collected.size() != 0) begin
        tracked_results++;
      end
      if (collected.size() == 2) begin
        triggered++;
      end else if (collected.size() != 0) begin
        error($sformatf("Type II vector offered %0d cycles into a RANK write left %0d layers, neither 0 nor 2",
                        offset, collected.size()));
      end
      foreach (collected[n]) begin
        if (collected[n].context_id != 20 || int'(collected[n].layer) != n || collected[n].data !== '0) begin
          error($sformatf("Type II vector offered %0d cycles into a RANK write left layer %0d of context %0d, expected a zero layer %0d of context 20",
                          offset, collected[n].layer, collected[n].context_id, n));
        end
      end
    end
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    check_counters("after the RANK writes against triggers");
    $display("RANK write against a triggering vector: the old rank applied in %0d of %0d trials", triggered, 2 * RACE_OFFSETS);
  endtask

  // A RANK write from 1 to 2 meets a snapshot that triggers by count, offered
  // in each cycle around the write. The trigger takes the rank read when its
  // job starts, so a zero context leaves one zero layer or two.
  task automatic rank_race_count();
    logic [31:0] status;
    int took_old;
    int took_new;
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 1));
    took_old = 0;
    took_new = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      config_write(ADDRESS_RANK + 21, 32'd1);
      free_order = 1'b1;
      collected.delete();
      fork
        config_write(ADDRESS_RANK + 21, 32'd2);
        begin
          wait_request_raised();
          wait_cycles(offset);
          offer(PORT_SNAPSHOT, 21, 0, '0);
        end
      join
      wait_offers_taken();
      do begin
        config_read(ADDRESS_STATUS, status);
      end while (status[1]);
      wait_cycles(20);
      free_order = 1'b0;

      tracked_results++;
      took_old += collected.size() == 1;
      took_new += collected.size() == 2;
      if (collected.size() != 1 && collected.size() != 2) begin
        error($sformatf("snapshot trigger offered %0d cycles into a RANK write left %0d layers, neither 1 nor 2",
                        offset, collected.size()));
      end
      foreach (collected[n]) begin
        if (collected[n].context_id != 21 || int'(collected[n].layer) != n || collected[n].data !== '0) begin
          error($sformatf("snapshot trigger offered %0d cycles into a RANK write left layer %0d of context %0d, expected a zero layer %0d of context 21",
                          offset, collected[n].layer, collected[n].context_id, n));
        end
      end
    end
    if (took_old == 0 || took_new == 0) begin
      error("the RANK writes against snapshot triggers never met the edge of the write");
    end
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    check_counters("after the RANK writes against snapshot triggers");
    $display("RANK write against a snapshot trigger: the old rank applied in %0d of %0d trials", took_old, RACE_OFFSETS);
  endtask

  // A write of K or M meets the start of a snapshot or Type II job for a zero
  // context, offered in each cycle around the write. Every entry of the job
  // must take the same shift, the old one or the new one.
  localparam int NEW_SHIFT = 5;

  // first, last and middle entries in the updater's order
  int order_samples [8] = '{0, 4, 16, 33, 3, 15, 18, 35};

  task automatic shift_race(bit type2);
    logic [255:0] x;
    logic [63:0]  old_entry;
    logic [63:0]  new_entry;
    logic [31:0]  data;
    int old_words;
    int new_words;
    int took_old;
    int took_new;
    int context_id;
    string name;
    name = type2 ? "M" : "K";
    took_old = 0;
    took_new = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      context_id = (type2 ? 24 : 0) + offset;
      config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
      x = random_vector(20000);
      fork
        config_write(ADDRESS_CONTROL, control_word(1'b1, type2 ? 0 : NEW_SHIFT, type2 ? NEW_SHIFT : 0, 0));
        begin
          wait_request_raised();
          wait_cycles(offset);
          offer(type2 ? PORT_TYPE2 : PORT_SNAPSHOT, context_id, 0, x);
        end
      join
      wait_applied();

      old_words = 0;
      new_words = 0;
      foreach (order_samples[n]) begin
        old_entry = updated_entry('0, x, order_samples[n], type2, 0);
        new_entry = updated_entry('0, x, order_samples[n], type2, NEW_SHIFT);
        for (int part = 0; part < 2; part++) begin
          config_read(covariance_address(context_id, order_samples[n], part), data);
          old_words += data == old_entry[32*part +: 32];
          new_words += data == new_entry[32*part +: 32];
        end
      end
      if (old_words != 16 && new_words != 16) begin
        error($sformatf("%s input offered %0d cycles into a write of %s left %0d of 16 words with the old shift and %0d with the new",
                        pick(type2, "Type II", "snapshot"), offset, name, old_words, new_words));
      end
      took_old += old_words == 16;
      took_new += new_words == 16;
    end
    if (took_old == 0 || took_new == 0) begin
      error($sformatf("the writes of %s never met the start of a job", name));
    end
    $display("write of %s against the start of a job: the old shift applied in %0d of %0d trials", name, took_old, RACE_OFFSETS);
  endtask

  // RANK written at points through a computation of its own context. The
  // result keeps the rank of its trigger, and each write must have taken
  // effect before the first layer left. Ranks 3 and 4 take two sweeps a
  // pass, so their first layer leaves more than 800 cycles after the command.
  task automatic rank_during_compute();
    int old_rank;
    int new_rank;
    for (int trial = 0; trial < 10; trial++) begin
      old_rank = trial % 2 == 0 ? 4 : 3;
      new_rank = trial % 2 == 0 ? 1 : 4;
      config_write(ADDRESS_RANK + 22, 32'(old_rank));
      expect_zero_result(22, old_rank);
      config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 22));
      wait_cycles(80 * trial);
      config_write(ADDRESS_RANK + 22, 32'(new_rank));
      if (results_pending.size() == 0 || results_pending[0].next_layer != 0) begin
        error($sformatf("RANK write %0d cycles into a computation took effect after its first layer left", 80 * trial));
      end
      wait_results();
    end
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    check_counters("after RANK writes during computations");
  endtask

  task automatic test_type2();
    watchdog_cycles = 40000;
    start_block();
    play_case("type2");
  endtask

  task automatic test_captures();
    watchdog_cycles = 160000;
    start_block();
    play_case("captures");
    foreach (write_margins[n]) begin
      $display("write during a job acknowledged %0d cycles after its input", write_margins[n]);
    end
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    rank_race();
    rank_race_count();
    shift_race(1'b0);
    shift_race(1'b1);
    rank_during_compute();
  endtask

  // Three computes fill the shadow slots, so a triggering Type II vector
  // waits. Snapshots for other contexts must pass it, and one for its own
  // context must not.
  task automatic hold_rule();
    logic [31:0] status;
    int log_start;
    longint trigger_accept;
    longint same_accept;
    longint others_done;
    longint first_beat;
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    config_write(ADDRESS_CONTROL, control_word(1'b1, 1, 0, 0));
    for (int c = 30; c < 34; c++) begin
      expect_zero_result(6'(c), 4);
    end
    for (int c = 30; c < 33; c++) begin
      config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, c));
    end
    wait_cycles(60);
    config_read(ADDRESS_STATUS, status);
    if (status[3:2] != 2'd3 || !status[1]) begin
      error($sformatf("STATUS reads 0x%08h with three computes queued, expected BUSY and three slots", status));
    end

    log_start = accepted_log.size();
    offer(PORT_TYPE2, 33, 3, '0);
    for (int n = 0; n < 8; n++) begin
      offer(PORT_SNAPSHOT, 34 + n, 0, '0, 1'b1);
    end
    offer(PORT_SNAPSHOT, 33, 0, '0, 1'b1);
    wait_offers_taken();
    wait_results();

    trigger_accept = -1;
    same_accept = -1;
    others_done = 0;
    for (int i = log_start; i < accepted_log.size(); i++) begin
      if (accepted_log[i].item.context_id == 33 && accepted_log[i].item.port == PORT_TYPE2) begin
        trigger_accept = accepted_log[i].accept_cycle;
      end else if (accepted_log[i].item.context_id == 33) begin
        same_accept = accepted_log[i].accept_cycle;
      end else if (accepted_log[i].accept_cycle > others_done) begin
        others_done = accepted_log[i].accept_cycle;
      end
    end
    first_beat = results_done[results_done.size() - 4].first_cycle;
    if (same_accept <= trigger_accept) begin
      error($sformatf("snapshot for context 33 accepted at cycle %0d, not after its waiting trigger at cycle %0d", same_accept, trigger_accept));
    end
    if (others_done >= first_beat) begin
      error($sformatf("snapshots for other contexts were held behind the waiting trigger until cycle %0d", others_done));
    end
  endtask

  // Case hold is checked bit for bit by the model's vectors. Its premise is
  // checked from the acceptance times: the triggering vector must wait for a
  // slot, longer than the eight inputs from it onwards would take to apply
  // without a wait, and snapshots of other contexts must pass it.
  task automatic check_hold_case(int log_start);
    int held;
    longint last_accept;
    longint others_accept;
    held = -1;
    others_accept = 0;
    for (int i = log_start; i < accepted_log.size(); i++) begin
      if (held < 0 && accepted_log[i].item.port == PORT_TYPE2 && accepted_log[i].item.context_id == 33) begin
        held = i;
      end else if (held >= 0 && accepted_log[i].item.context_id inside {34, 36, 37}) begin
        others_accept = accepted_log[i].accept_cycle;
      end
    end
    if (held < 0) begin
      error("case hold has no triggering vector for context 33");
      return;
    end
    last_accept = accepted_log[accepted_log.size() - 1].accept_cycle;
    if (last_accept - accepted_log[held].accept_cycle <= 8 * JOB_CYCLES) begin
      error($sformatf("case hold: the last input was accepted %0d cycles after the triggering vector, so nothing waited for a slot",
                      last_accept - accepted_log[held].accept_cycle));
    end
    if (others_accept - accepted_log[held].accept_cycle > 4 * JOB_CYCLES) begin
      error($sformatf("case hold: snapshots of other contexts were accepted until %0d cycles after the waiting vector",
                      others_accept - accepted_log[held].accept_cycle));
    end
    $display("case hold: the last input was accepted %0d cycles after the triggering vector, the last other snapshot %0d",
             last_accept - accepted_log[held].accept_cycle, others_accept - accepted_log[held].accept_cycle);
  endtask

  task automatic test_order();
    int log_start;
    watchdog_cycles = 60000;
    start_block();
    play_case("order");
    hold_rule();
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    log_start = accepted_log.size();
    play_case("hold");
    check_hold_case(log_start);
  endtask

  // bad commands and rank writes for every context from 48 to 63
  task automatic illegal_contexts();
    logic [31:0] earlier [16];
    for (int e = 0; e < 16; e++) begin
      config_read(covariance_address(0, e / 2, e % 2), earlier[e]);
    end
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    for (int c = 48; c < 64; c++) begin
      config_write(ADDRESS_COMMAND, command_word(c % 2 == 0 ? OPERATION_COMPUTE : OPERATION_CLEAR, c));
      check_flags($sformatf("after a command for context %0d", c));
      config_write(ADDRESS_FLAGS, FLAG_BAD_COMMAND);
      config_write(ADDRESS_RANK + c, 32'd2);
      check_flags($sformatf("after a rank write for context %0d", c));
      config_write(ADDRESS_FLAGS, FLAG_BAD_RANK);
      config_write(ADDRESS_COUNT + c, 32'd9);
      config_check(ADDRESS_COUNT + c, '0, $sformatf("COUNT[%0d]", c));
    end
    check_flags("after the count writes for contexts 48 to 63");
    config_check(ADDRESS_STATUS, STATUS_READY, "STATUS after commands for contexts 48 to 63");
    for (int e = 0; e < 16; e++) begin
      config_check(covariance_address(0, e / 2, e % 2), earlier[e], "context 0 after commands for contexts 48 to 63");
    end
  endtask

  // Snapshots for contexts 48 to 63 arrive and are dropped on every cycle.
  // A dropped Type II input and a valid one behind it must still go in
  // acceptance order, ahead of the snapshots accepted after them.
  localparam int DROP_STREAM_CYCLES = 1100;

  task automatic dropped_against_stream();
    logic [255:0] w;
    logic [63:0]  expected;
    logic [31:0]  data;
    longint       accepted;
    int           stream_remaining;
    int           found;
    int           log_start;

    config_write(ADDRESS_RANK + 3, 32'd4);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_CLEAR, 3));
    wait_cycles(80);
    config_write(ADDRESS_FLAGS, 32'h0000_0F07);
    config_write(ADDRESS_CONTROL, 32'h0000_0441);
    w = random_vector(20000);
    stream_remaining = DROP_STREAM_CYCLES;
    fork
      begin
        while (stream_remaining > 0) begin
          if (offers.size() < 2) begin
            offer(PORT_SNAPSHOT, 48 + stream_remaining % 16, 0, random_vector(1000), 1'b1);
          end
          @(negedge clk);
          stream_remaining--;
        end
      end
      // The Type II inputs go straight to their port, so that a stall there
      // never holds up the snapshot stream.
      begin
        wait_cycles(100);
        log_start = accepted_log.size();
        offer_now(PORT_TYPE2, 50, random_vector(1000));
        while (type2_valid && stream_remaining > 0) begin
          @(negedge clk);
        end
        offer_now(PORT_TYPE2, 3, w);
        accepted = -1;
        while (accepted < 0 && stream_remaining > 0) begin
          @(negedge clk);
          for (int i = log_start; i < accepted_log.size(); i++) begin
            if (accepted_log[i].item.port == PORT_TYPE2 && accepted_log[i].item.context_id == 3) begin
              accepted = accepted_log[i].accept_cycle;
            end
          end
          log_start = accepted_log.size();
        end
        if (accepted < 0) begin
          error("the Type II vector for context 3 was not accepted while dropped snapshots streamed");
        end else begin
          wait_cycles(60);
          config_read(ADDRESS_TYPE2S, data);
          if (data !== tracked_type2s) begin
            error($sformatf("TYPE2S reads %0d, %0d cycles after a Type II vector behind a dropped one was accepted among dropped snapshots, expected %0d",
                            data, cycle - accepted, tracked_type2s));
          end
          found = 0;
          foreach (check_entries[n]) begin
            expected = updated_entry('0, w, check_entries[n], 1'b1, 4);
            config_read(covariance_address(3, check_entries[n], 0), data);
            found += data == expected[31:0];
            config_read(covariance_address(3, check_entries[n], 1), data);
            found += data == expected[63:32];
          end
          if (found != 6) begin
            error($sformatf("context 3 holds %0d of 6 sampled words of its Type II update, %0d cycles after the vector was accepted among dropped snapshots",
                            found, cycle - accepted));
          end
          if (stream_remaining == 0) begin
            error("the dropped snapshots stopped before the Type II vector was checked");
          end
        end
      end
    join
    wait_applied();
    check_counters("after a Type II vector among dropped snapshots");
    check_flags("after a Type II vector among dropped snapshots");
    foreach (check_entries[n]) begin
      expected = updated_entry('0, w, check_entries[n], 1'b1, 4);
      config_check(covariance_address(3, check_entries[n], 0), expected[31:0], $sformatf("entry %0d of context 3 after its Type II update", check_entries[n]));
      config_check(covariance_address(3, check_entries[n], 1), expected[63:32], $sformatf("entry %0d of context 3 after its Type II update", check_entries[n]));
    end
  endtask

  task automatic test_illegal();
    watchdog_cycles = 60000;
    start_block();
    play_case("commands");
    illegal_contexts();
    dropped_against_stream();
  endtask

  // A read of a covariance word during updates returns the entry before or
  // after one of them. With k = 0 every update leaves the outer product of its snapshot.
  task automatic covariance_during_updates();
    logic [31:0] data;
    logic [63:0] entry;
    bit found;
    int log_start;
    int address_entry;
    log_start = accepted_log.size();
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    for (int n = 0; n < 24; n++) begin
      offer(PORT_SNAPSHOT, 3, 0, random_vector(32768));
    end
    for (int n = 0; n < 24; n++) begin
      address_entry = (n * 11) % ENTRIES;
      config_read(covariance_address(3, address_entry, n % 2), data);
      found = 1'b0;
      for (int i = 0; i < accepted_log.size(); i++) begin
        if (accepted_log[i].item.context_id == 3 && accepted_log[i].item.port == PORT_SNAPSHOT) begin
          entry = outer_product_entry(accepted_log[i].item.data, address_entry);
          found |= data == (n % 2 == 0 ? entry[31:0] : entry[63:32]);
        end
      end
      if (!found) begin
        error($sformatf("covariance read of context 3 entry %0d during updates returned 0x%08h, not any applied snapshot's", address_entry, data));
      end
    end
    wait_applied();
  endtask

  // A clear meets a snapshot of the same context in the updater. With k = 0
  // the context then holds either zero or the snapshot's outer product in
  // every entry, never a mix. The entries sampled span the updater's order.

  task automatic clear_against_update();
    logic [255:0] h;
    logic [63:0] product;
    logic [31:0] data;
    int zero_words;
    int product_words;
    int cleared_last;
    cleared_last = 0;
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    for (int delay = 0; delay < 48; delay += 4) begin
      h = random_vector(20000);
      fork
        config_write(ADDRESS_COMMAND, command_word(OPERATION_CLEAR, 3));
        begin
          wait_cycles(delay);
          offer(PORT_SNAPSHOT, 3, 0, h);
        end
      join
      wait_applied();
      wait_cycles(100);
      zero_words = 0;
      product_words = 0;
      foreach (order_samples[n]) begin
        product = outer_product_entry(h, order_samples[n]);
        for (int part = 0; part < 2; part++) begin
          config_read(covariance_address(3, order_samples[n], part), data);
          zero_words += data == '0;
          product_words += data == (part == 0 ? product[31:0] : product[63:32]);
        end
      end
      if (zero_words != 16 && product_words != 16) begin
        error($sformatf("snapshot offered %0d cycles into a clear left %0d of 16 words zero and %0d as its own",
                        delay, zero_words, product_words));
      end
      cleared_last += zero_words == 16;
    end
    $display("clear against a snapshot: the clear was applied last in %0d of 12 trials", cleared_last);
  endtask

  // A clear meets a stream of inputs to its own context. It is applied
  // between two inputs, so the context ends as the inputs after that point
  // applied to zero. Every entry is compared with each possible cut.
  localparam int STREAM_INPUTS = 10;

  task automatic clear_against_stream();
    logic [63:0] actual [ENTRIES];
    logic [63:0] candidate [ENTRIES];
    logic [31:0] data;
    input_t      stream [$];
    int          start;
    int          cut;
    int          match_count;
    bit          equal;
    int          shift;
    int          cuts [$];

    config_write(ADDRESS_CONTROL, control_word(1'b1, 2, 1, 0));
    for (int trial = 0; trial < 6; trial++) begin
      start = accepted_log.size();
      for (int n = 0; n < STREAM_INPUTS; n++) begin
        if (n % 3 == 2) begin
          offer(PORT_TYPE2, 6, tracked_rank[6] % 4, random_vector(20000), 1'b1);
        end else begin
          offer(PORT_SNAPSHOT, 6, 0, random_vector(20000), 1'b1);
        end
      end

      // the clear is written after 2 to 7 inputs have been accepted
      while (accepted_log.size() - start < 2 + trial) begin
        @(negedge clk);
      end
      config_write(ADDRESS_COMMAND, command_word(OPERATION_CLEAR, 6));
      wait_applied();

      for (int e = 0; e < ENTRIES; e++) begin
        config_read(covariance_address(6, e, 0), data);
        actual[e][31:0] = data;
        config_read(covariance_address(6, e, 1), data);
        actual[e][63:32] = data;
      end
      stream.delete();
      for (int n = 0; n < STREAM_INPUTS; n++) begin
        stream.push_back(accepted_log[start + n].item);
      end

      // The search is bounded by the size of the queue, not by STREAM_INPUTS,
      // because a loop with constant bounds is unrolled by the simulator, and
      // this one placed the entry update nearly 2,000 times in the model.
      match_count = 0;
      cut = -1;
      for (int first = 0; first <= stream.size(); first++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          candidate[e] = '0;
        end
        for (int n = first; n < stream.size(); n++) begin
          shift = stream[n].port == PORT_TYPE2 ? 1 : 2;
          for (int e = 0; e < ENTRIES; e++) begin
            candidate[e] = updated_entry(candidate[e], stream[n].data, e, stream[n].port == PORT_TYPE2, shift);
          end
        end
        equal = 1'b1;
        for (int e = 0; e < ENTRIES; e++) begin
          equal &= candidate[e] == actual[e];
        end
        if (equal) begin
          match_count++;
          cut = first;
        end
      end
      if (match_count == 0) begin
        error($sformatf("a clear written after %0d of %0d streamed inputs left a covariance that no cut of the stream gives",
                        2 + trial, STREAM_INPUTS));
      end
      cuts.push_back(cut);

      config_write(ADDRESS_COMMAND, command_word(OPERATION_CLEAR, 6));
      wait_cycles(60);
    end
    $display("clear against a stream of %0d inputs: cut after inputs %p", STREAM_INPUTS, cuts);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int log_start;
    watchdog_cycles = 60000;

    // both resets from power-up, with accesses in the first cycle after each
    fork
      begin
        core_reset(8);
        offer_now(PORT_SNAPSHOT, 3, random_vector(32768));
      end
      begin
        config_reset(4);
        config_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL in the first cycle after reset");
      end
    join
    wait_clear();

    // reset values
    config_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL");
    config_check(ADDRESS_COMMAND, '0, "COMMAND");
    config_check(ADDRESS_FLAGS, '0, "FLAGS");
    check_counters("after reset");
    for (int c = 0; c < 64; c++) begin
      config_check(ADDRESS_RANK + c, c < CONTEXTS ? 32'd4 : 32'd0, $sformatf("RANK[%0d]", c));
      config_check(ADDRESS_COUNT + c, '0, $sformatf("COUNT[%0d]", c));
    end
    foreach (unmapped_addresses[i]) begin
      config_check(unmapped_addresses[i], '0, "unmapped address");
    end
    for (int w = 0; w < 72; w++) begin
      config_check(12'(w), '0, "covariance of context 0 after reset");
      config_check(12'(72 * 47 + w), '0, "covariance of context 47 after reset");
    end
    for (int c = 1; c < 47; c++) begin
      config_check(covariance_address(c, c % ENTRIES, c % 2), '0, "covariance after reset");
    end

    // read and write, back to back
    for (int c = 0; c < CONTEXTS; c++) begin
      config_write(ADDRESS_RANK + c, 32'(1 + (c * 7) % 4));
      config_write(ADDRESS_COUNT + c, 32'h300 | 32'((c * 37 + 11) & 8'hFF));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      config_check(ADDRESS_RANK + c, 32'(1 + (c * 7) % 4), $sformatf("RANK[%0d]", c));
      config_check(ADDRESS_COUNT + c, 32'((c * 37 + 11) & 8'hFF), $sformatf("COUNT[%0d]", c));
    end

    // Descending, and with neighbours always different, so a write that also
    // lands on the next context up is caught.
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      config_write(ADDRESS_RANK + c, 32'(1 + (c + 2) % 4));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      config_check(ADDRESS_RANK + c, 32'(1 + (c + 2) % 4), $sformatf("RANK[%0d] after descending writes", c));
    end
    config_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    config_check(ADDRESS_CONTROL, 32'h00FF_0FF0, "CONTROL written with ones");
    config_write(ADDRESS_CONTROL, 32'h0012_0A50);
    config_check(ADDRESS_CONTROL, 32'h0012_0A50, "CONTROL");

    // read-only and unmapped writes change nothing
    foreach (unmapped_addresses[i]) begin
      config_write(unmapped_addresses[i], 32'hFFFF_FFFF);
      config_check(unmapped_addresses[i], '0, "unmapped address after a write");
    end
    config_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    config_write(ADDRESS_SNAPSHOTS, 32'hFFFF_FFFF);
    config_write(ADDRESS_RESULTS, 32'hFFFF_FFFF);
    config_write(covariance_address(5, 3, 1), 32'h1234_5678);
    config_check(ADDRESS_STATUS, STATUS_READY, "STATUS after a write");
    check_counters("after writes");
    config_check(covariance_address(5, 3, 1), '0, "covariance after a write");
    config_check(ADDRESS_CONTROL, 32'h0012_0A50, "CONTROL after unmapped writes");

    // the snapshot held since reset waits for ENABLE
    wait_cycles(100);
    if (offers_outstanding != 1) begin
      error("the snapshot offered after reset was taken with ENABLE low");
    end
    log_start = accepted_log.size();
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    wait_applied();
    if (accepted_log.size() != log_start + 1) begin
      error("the snapshot offered after reset was not taken once ENABLE was set");
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [63:0] expected;
        expected = outer_product_entry(accepted_log[log_start].item.data, e);
        config_check(covariance_address(3, e, 0), expected[31:0], $sformatf("entry %0d of context 3", e));
        config_check(covariance_address(3, e, 1), expected[63:32], $sformatf("entry %0d of context 3", e));
      end
    end

    // ENABLE low holds both ports
    config_write(ADDRESS_CONTROL, control_word(1'b0, 0, 0, 0));
    offer(PORT_SNAPSHOT, 4, 0, random_vector(1000), 1'b1);
    offer(PORT_TYPE2, 4, 3, random_vector(1000), 1'b1);
    wait_cycles(300);
    if (offers_outstanding != 2) begin
      error("an input was taken with ENABLE low");
    end
    config_write(ADDRESS_CONTROL, control_word(1'b1, 0, 0, 0));
    wait_applied();

    covariance_during_updates();
    clear_against_update();
    clear_against_stream();

    // write 1 to clear
    offer(PORT_SNAPSHOT, 60, 0, random_vector(1000));
    offer(PORT_TYPE2, 49, 3, random_vector(1000));
    wait_applied();
    config_write(ADDRESS_COMMAND, command_word(0, 1));
    config_write(ADDRESS_RANK + 2, 32'd0);
    config_check(ADDRESS_FLAGS, 32'h7, "FLAGS with three flags raised");
    config_write(ADDRESS_FLAGS, 32'h2);
    config_check(ADDRESS_FLAGS, 32'h5, "FLAGS after clearing BAD_COMMAND");
    config_write(ADDRESS_FLAGS, 32'h0);
    config_check(ADDRESS_FLAGS, 32'h5, "FLAGS after writing zero");
    config_write(ADDRESS_FLAGS, 32'hF00);
    config_check(ADDRESS_FLAGS, 32'h5, "FLAGS after clearing FLOOR flags that were not set");
    config_write(ADDRESS_FLAGS, 32'hFFFF_FFFF);
    config_check(ADDRESS_FLAGS, 32'h0, "FLAGS after clearing all");
    config_check(ADDRESS_RANK + 2, 32'(tracked_rank[2]), "RANK[2] after a write of zero");
    check_counters("after traffic");

    // STATUS while a context computes, then its zero layers
    expect_zero_result(10, tracked_rank[10]);
    config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, 10));
    config_read(ADDRESS_STATUS, data);
    if (data !== 32'h7) begin
      error($sformatf("STATUS reads 0x%08h while one context computes, expected 0x7", data));
    end
    wait_results();
    config_check(ADDRESS_STATUS, STATUS_READY, "STATUS after the compute");
    check_flags("after the compute of a zero covariance");
    check_counters("after the compute");
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 90000;
    weight_ready_percent = 30;
    start_block();
    play_case("basic");
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    play_case("type2");
  endtask

  task automatic test_resets_core();
    watchdog_cycles = 250000;
    start_block();
    injections.push_back('{INJECT_CORE, $urandom_range(14, 30), $urandom_range(30)});
    play_case("basic");
    play_case("basic");
    sweep_core_reset(1'b0, 40);
    requests_in_core_reset();
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    play_case("basic");
  endtask

  task automatic test_resets_both();
    watchdog_cycles = 250000;
    start_block();
    injections.push_back('{INJECT_BOTH, $urandom_range(14, 30), $urandom_range(30)});
    play_case("basic");
    play_case("basic");
    sweep_core_reset(1'b1, 40);
    core_reset(CORE_RESET_CYCLES);
    wait_clear();
    play_case("basic");
  endtask

  // Register port reset while a covariance read waits for its bank, which
  // the updater holds for a stream of snapshots, 0 to 2 cycles into the read
  task automatic config_reset_window_reads();
    logic [31:0] data;
    bit completed;
    config_write(ADDRESS_CONTROL, control_word(1'b1, 3, 0, 0));
    for (int trial = 0; trial < 18; trial++) begin
      for (int n = 0; n < 3; n++) begin
        offer(PORT_SNAPSHOT, 11, 0, random_vector(20000), 1'b1);
      end
      wait_cycles($urandom_range(40));
      // With no extra cycles the reset starts on the edge that raises the
      // request and leaves the request to fall on the next one, so the port
      // takes it and the core sees a request level four clk cycles long.
      fork
        config_access(1'b0, covariance_address(11, (trial * 5) % ENTRIES, trial % 2), '0, data, completed);
        begin
          wait (cfg_req);
          if (trial % 3 == 0) begin
            cfg_rst_n = 1'b0;
            repeat (CONFIG_RESET_CYCLES) @(negedge cfg_clk);
            cfg_rst_n = 1'b1;
          end else begin
            repeat (trial % 3) @(negedge cfg_clk);
            config_reset(CONFIG_RESET_CYCLES);
          end
        end
      join
      config_check(ADDRESS_COUNT + 45, 32'h5A, $sformatf("COUNT[45] after a register port reset %0d cycles into a covariance read", trial % 3));
      wait_applied();
    end
  endtask

  // Three computes take the shadow slots and a fourth waits in the command
  // queue, so a fifth command waits at the register port until a register
  // port reset abandons it. It is a clear of a zero context, which leaves
  // nothing to see whether or not it ran.
  task automatic config_reset_waiting_command();
    logic [31:0] data;
    bit completed;
    for (int c = 40; c < 44; c++) begin
      expect_zero_result(6'(c), tracked_rank[c]);
      config_write(ADDRESS_COMMAND, command_word(OPERATION_COMPUTE, c));
    end
    fork
      config_access(1'b1, ADDRESS_COMMAND, command_word(OPERATION_CLEAR, 46), data, completed);
      config_reset_on_request(12);
    join
    if (completed) begin
      error("a command behind a full command queue was acknowledged before a slot was free");
    end
    config_check(ADDRESS_COUNT + 45, 32'h5A, "COUNT[45] after a register port reset of a waiting command");
    wait_results();
    check_flags("after the computes of zero covariances");
    check_counters("after a register port reset of a waiting command");
  endtask

  task automatic test_resets_config();
    watchdog_cycles = 100000;
    start_block();
    config_write(ADDRESS_COUNT + 45, 32'h5A);
    for (int offset = 0; offset < 10; offset++) begin
      injections.push_back('{INJECT_CONFIG, 3 + 3 * offset, offset});
    end
    play_case("basic");
    sweep_config_reset_command(10);
    config_reset_window_reads();
    config_reset_waiting_command();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.4f ns, cfg_clk phase %0d ps", test_name, seed, clock_period_ns, config_phase_ps);
    case (test_name)
      "workload":      test_workload();
      "basic":         test_basic();
      "extremes":      test_extremes();
      "type2":         test_type2();
      "captures":      test_captures();
      "order":         test_order();
      "illegal":       test_illegal();
      "registers":     test_registers();
      "backpressure":  test_backpressure();
      "resets_core":   test_resets_core();
      "resets_both":   test_resets_both();
      "resets_config": test_resets_config();
      default: begin
        error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
