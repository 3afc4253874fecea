// Two-clock unit testbench of the register port front end and register map
module pwg_registers_tb;

  import pwg_registers_tb_pkg::*;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CLK_PERIOD = 1017.2;
  localparam realtime CFG_PERIOD = 4069.0;

  localparam logic [11:0] CONTROL   = 12'hE00;
  localparam logic [11:0] COMMAND   = 12'hE01;
  localparam logic [11:0] STATUS    = 12'hE02;
  localparam logic [11:0] FLAGS     = 12'hE03;
  localparam logic [11:0] SNAPSHOTS = 12'hE04;
  localparam logic [11:0] RESULTS   = 12'hE07;
  localparam logic [11:0] RANK      = 12'hE40;
  localparam logic [11:0] COUNT     = 12'hE80;

  localparam logic [31:0] CONTROL_MASK = 32'h00FF_0FF1;
  localparam logic [31:0] FLAGS_MASK   = 32'h0000_0F07;

  // clocks
  logic    clk = 1'b0;
  logic    cfg_clk = 1'b0;
  realtime cfg_phase;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // cfg_clk stops low while cfg_clk_running is clear
  bit cfg_clk_running = 1'b1;

  initial begin
    cfg_phase = real'($urandom_range(0, 40689)) / 10.0;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2);
      if (cfg_clk_running || cfg_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  // resets, each registered once as in the top
  logic rst_n = 1'b0;
  logic rst_n_q = 1'b0;
  logic cfg_rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // fabric pins
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // crossing
  logic        xfer_req;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        xfer_ack;
  logic [31:0] resp_data;

  // core side
  logic         ctrl_enable;
  logic [3:0]   ctrl_k;
  logic [3:0]   ctrl_m;
  logic [7:0]   trigger_count;
  logic [143:0] rank_table;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_context;
  logic         cmd_ready;
  logic         cnt_wr_valid;
  logic [5:0]   cnt_wr_context;
  logic [7:0]   cnt_wr_data;
  logic [5:0]   cnt_rd_context;
  logic [7:0]   cnt_rd_data;
  logic         reg_rd_valid;
  logic [2:0]   reg_rd_bank;
  logic [7:0]   reg_rd_addr;
  logic         reg_rd_grant;
  logic         reg_rd_done;
  logic [63:0]  reg_rd_data;
  logic         clear_done;
  logic         engine_busy = 1'b0;
  logic         updater_busy = 1'b0;
  logic         cmd_waiting = 1'b0;
  logic [1:0]   slots_in_use = 2'd0;
  logic         ev_snapshot = 1'b0;
  logic         ev_type2 = 1'b0;
  logic         ev_dropped = 1'b0;
  logic         ev_result = 1'b0;
  logic [3:0]   floor_event = 4'd0;
  int           grant_percent = 70;
  int           take_percent = 30;

  pwg_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (1'b0),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .xfer_req   (xfer_req),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .xfer_ack   (xfer_ack),
    .resp_data  (resp_data)
  );

  pwg_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (1'b0),
    .xfer_req       (xfer_req),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .xfer_ack       (xfer_ack),
    .resp_data      (resp_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_k         (ctrl_k),
    .ctrl_m         (ctrl_m),
    .trigger_count  (trigger_count),
    .rank_table     (rank_table),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_context    (cmd_context),
    .cmd_ready      (cmd_ready),
    .cnt_wr_valid   (cnt_wr_valid),
    .cnt_wr_context (cnt_wr_context),
    .cnt_wr_data    (cnt_wr_data),
    .cnt_rd_context (cnt_rd_context),
    .cnt_rd_data    (cnt_rd_data),
    .reg_rd_valid   (reg_rd_valid),
    .reg_rd_bank    (reg_rd_bank),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_grant   (reg_rd_grant),
    .reg_rd_done    (reg_rd_done),
    .reg_rd_data    (reg_rd_data),
    .clear_done     (clear_done),
    .engine_busy    (engine_busy),
    .updater_busy   (updater_busy),
    .cmd_waiting    (cmd_waiting),
    .slots_in_use   (slots_in_use),
    .ev_snapshot    (ev_snapshot),
    .ev_type2       (ev_type2),
    .ev_dropped     (ev_dropped),
    .ev_result      (ev_result),
    .floor_event    (floor_event)
  );

  pwg_registers_core_stub u_stub (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .grant_percent  (grant_percent),
    .take_percent   (take_percent),
    .reg_rd_valid   (reg_rd_valid),
    .reg_rd_bank    (reg_rd_bank),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_grant   (reg_rd_grant),
    .reg_rd_done    (reg_rd_done),
    .reg_rd_data    (reg_rd_data),
    .cnt_wr_valid   (cnt_wr_valid),
    .cnt_wr_context (cnt_wr_context),
    .cnt_wr_data    (cnt_wr_data),
    .cnt_rd_context (cnt_rd_context),
    .cnt_rd_data    (cnt_rd_data),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_context    (cmd_context),
    .cmd_ready      (cmd_ready),
    .clear_done     (clear_done)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // event generation and the counters it implies
  bit          counter_events = 1'b0;
  int          want_dropped = 0;
  logic [3:0]  want_floor = 4'd0;
  bit          hold_dropped = 1'b0;
  int          race_mode = 0;
  logic [31:0] seen_snapshots = 0;
  logic [31:0] seen_type2s = 0;
  logic [31:0] seen_dropped = 0;
  logic [31:0] seen_results = 0;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      seen_snapshots = 0;
      seen_type2s    = 0;
      seen_dropped   = 0;
      seen_results   = 0;
    end else begin
      seen_snapshots = seen_snapshots + 32'(ev_snapshot);
      seen_type2s    = seen_type2s + 32'(ev_type2);
      seen_dropped   = seen_dropped + 32'(ev_dropped);
      seen_results   = seen_results + 32'(ev_result);
    end

    ev_snapshot <= counter_events && (($urandom % 100) < 40);
    ev_type2    <= counter_events && (($urandom % 100) < 20);
    ev_result   <= counter_events && (($urandom % 100) < 10);
    floor_event <= want_floor;
    want_floor  = 4'd0;

    // race 1 puts the event in the cycle of the FLAGS write, race 2 one cycle before
    if (race_mode == 1) begin
      ev_dropped <= u_registers.access_load;
    end else if (race_mode == 2) begin
      ev_dropped <= (u_registers.state == u_registers.IDLE) && !u_registers.request && u_registers.u_request_sync.stage1;
    end else begin
      ev_dropped <= hold_dropped || (want_dropped > 0);
    end
    if (want_dropped > 0) begin
      want_dropped--;
    end
  end

  // reset probes
  bit      core_in_reset = 1'b0;
  logic    ack_at_reset;
  realtime clear_done_time = 0;
  realtime reset_time = 0;

  always @(posedge clk) begin
    if (!rst_n_q && !core_in_reset) begin
      core_in_reset = 1'b1;
      ack_at_reset  = xfer_ack;
      reset_time    = $realtime;
    end else if (rst_n_q) begin
      core_in_reset = 1'b0;
    end
  end

  always @(posedge clear_done) begin
    clear_done_time = $realtime;
  end

  // Requests met by a core reset, by outcome
  int answered_before_reset = 0;
  int served_after_clear = 0;

  // read requests seen by the arbiter
  int read_request_cycles = 0;

  always @(posedge clk) begin
    if (reg_rd_valid) begin
      read_request_cycles++;
    end
  end

  // fabric side of the four-phase handshake
  realtime request_time;
  realtime ack_time;

  // The fabric and the reset drivers act 1 ps after their clock edge, as
  // registers of their own would, so they never race the block's registers.
  localparam realtime DRIVE_DELAY = 1.0;

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic transfer(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit completed);
    completed = 1'b0;
    rdata     = 32'hXXXX_XXXX;
    cfg_step();
    while (cfg_ack || !cfg_rst_n) begin
      cfg_step();
    end
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    request_time = $realtime;
    forever begin
      cfg_step();
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack) begin
        break;
      end
    end
    ack_time         = $realtime;
    rdata            = cfg_rdata;
    completed        = 1'b1;
    cfg_req = 1'b0;
    while (cfg_ack) begin
      cfg_step();
      if (!cfg_rst_n) begin
        break;
      end
    end
  endtask

  // reference state
  logic [31:0] model_control;
  logic [2:0]  model_rank [CONTEXTS];
  logic [7:0]  model_count [CONTEXTS];
  logic [31:0] model_flags;
  logic [7:0]  expected_commands [$];

  task automatic model_reset();
    model_control = 32'h0000_0040;
    model_flags   = 32'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      model_rank[c]  = 3'd4;
      model_count[c] = 8'd0;
    end
    expected_commands.delete();
  endtask

  function automatic logic [31:0] status_word();
    logic busy;
    busy = engine_busy || updater_busy || cmd_waiting || cmd_valid;
    return {28'd0, slots_in_use, busy, clear_done};
  endfunction

  // Expected value of a read, with the counters given as the range seen while
  // the request was in flight
  function automatic bit read_matches(logic [11:0] addr, logic [31:0] data,
                                      logic [31:0] low [4], logic [31:0] high [4]);
    int c;
    c = int'(addr[5:0]);
    if (addr < 12'hD80) begin
      return data == covariance_read(addr);
    end
    if ((addr >= SNAPSHOTS) && (addr <= RESULTS)) begin
      return (data >= low[addr[1:0]]) && (data <= high[addr[1:0]]);
    end
    if (addr == CONTROL) begin
      return data == model_control;
    end
    if (addr == STATUS) begin
      return data == status_word();
    end
    if (addr == FLAGS) begin
      return data == model_flags;
    end
    if ((addr[11:6] == RANK[11:6]) && (c < CONTEXTS)) begin
      return data == {29'd0, model_rank[c]};
    end
    if ((addr[11:6] == COUNT[11:6]) && (c < CONTEXTS)) begin
      return data == {24'd0, model_count[c]};
    end
    return data == 32'd0;
  endfunction

  task automatic counters(output logic [31:0] value [4]);
    value[0] = seen_snapshots;
    value[1] = seen_type2s;
    value[2] = seen_dropped;
    value[3] = seen_results;
  endtask

  task automatic check_read(input logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] low [4];
    logic [31:0] high [4];
    bit          completed;
    counters(low);
    transfer(1'b0, addr, 32'd0, data, completed);
    counters(high);
    if (!completed) begin
      fail($sformatf("read of 0x%03h did not complete", addr));
    end else if (!read_matches(addr, data, low, high)) begin
      fail($sformatf("read of 0x%03h returned 0x%08h", addr, data));
    end
  endtask

  // Model effect of a write that has been acknowledged
  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    int c;
    c = int'(addr[5:0]);
    if (addr == CONTROL) begin
      model_control = data & CONTROL_MASK;
    end else if (addr == COMMAND) begin
      if (((data[9:8] == 2'd1) || (data[9:8] == 2'd2)) && (int'(data[5:0]) < CONTEXTS)) begin
        expected_commands.push_back({data[9:8], data[5:0]});
      end else begin
        model_flags = model_flags | 32'h2;
      end
    end else if (addr == FLAGS) begin
      model_flags = model_flags & ~(data & FLAGS_MASK);
    end else if (addr[11:6] == RANK[11:6]) begin
      if ((c < CONTEXTS) && (data[2:0] >= 3'd1) && (data[2:0] <= 3'd4)) begin
        model_rank[c] = data[2:0];
      end else begin
        model_flags = model_flags | 32'h4;
      end
    end else if ((addr[11:6] == COUNT[11:6]) && (c < CONTEXTS)) begin
      model_count[c] = data[7:0];
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] response;
    bit          completed;
    transfer(1'b1, addr, data, response, completed);
    if (!completed) begin
      fail($sformatf("write of 0x%03h did not complete", addr));
    end else begin
      if (response != 32'd0) begin
        fail($sformatf("write of 0x%03h returned 0x%08h", addr, response));
      end
      model_write(addr, data);
    end
  endtask

  // Wait for the command queue to drain and compare the commands taken
  task automatic check_commands();
    int waited;
    waited = 0;
    while ((cmd_valid || (u_stub.executed.size() < expected_commands.size())) && (waited < 5000)) begin
      @(posedge clk);
      waited++;
    end
    if (u_stub.executed.size() != expected_commands.size()) begin
      fail($sformatf("%0d commands taken, %0d expected", u_stub.executed.size(), expected_commands.size()));
    end else begin
      for (int i = 0; i < expected_commands.size(); i++) begin
        if (u_stub.executed[i] != expected_commands[i]) begin
          fail($sformatf("command %0d taken as 0x%02h, expected 0x%02h", i, u_stub.executed[i], expected_commands[i]));
        end
      end
    end
    u_stub.executed.delete();
    u_stub.executed_time.delete();
    expected_commands.delete();
  endtask

  task automatic check_everything();
    check_read(CONTROL);
    check_read(FLAGS);
    check_read(STATUS);
    for (int c = 0; c < CONTEXTS; c++) begin
      check_read(RANK + 12'(c));
      check_read(COUNT + 12'(c));
    end
  endtask

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom % 12;
    case (pick)
      0, 1, 2: return 12'($urandom % 3456);
      3:       return CONTROL;
      4:       return FLAGS;
      5:       return STATUS;
      6:       return SNAPSHOTS + 12'($urandom % 4);
      7:       return RANK + 12'($urandom % 64);
      8:       return COUNT + 12'($urandom % 64);
      9:       return COMMAND;
      10:      return 12'hD80 + 12'($urandom % 640);
      default: return 12'hEC0 + 12'($urandom % 320);
    endcase
  endfunction

  function automatic logic [31:0] random_write_data(logic [11:0] addr);
    logic [31:0] data;
    data = $urandom;
    if (addr == COMMAND) begin
      data = {22'd0, 2'($urandom % 4), 2'd0, 6'($urandom % 56)};
    end else if (addr[11:6] == RANK[11:6]) begin
      data = {29'd0, 3'($urandom % 6)};
    end
    return data;
  endfunction

  // cycle counts of a read and a write
  task automatic measure(input string name, input logic we, input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] response;
    bit          completed;
    real         cfg_cycles;
    real         clk_cycles;
    grant_percent = 100;
    take_percent  = 100;
    transfer(we, addr, data, response, completed);
    if (!completed || (we && (response != 32'd0))) begin
      fail($sformatf("%s did not complete cleanly", name));
    end
    cfg_cycles = (ack_time - request_time) / CFG_PERIOD;
    clk_cycles = (ack_time - request_time) / CLK_PERIOD;
    $display("CYCLES %-16s cfg_clk %0.0f clk %0.1f", name, cfg_cycles, clk_cycles);
    if (we) begin
      model_write(addr, data);
    end
  endtask

  // Reset of the register port alone at a cfg_clk offset into a transfer
  task automatic cfg_reset_case(input int kind, input int offset);
    logic [11:0] old_addr;
    logic [31:0] old_data;
    logic        old_we;
    logic [31:0] old_response;
    bit          old_completed;
    logic [11:0] new_addr;
    logic [31:0] new_response;
    bit          new_completed;
    logic [7:0]  signature;
    logic [7:0]  queued;
    int          taken;
    int          queued_taken;
    logic [31:0] old_control;
    logic [2:0]  old_rank;

    old_control = model_control;
    signature   = {2'($urandom_range(1, 2)), 6'($urandom % CONTEXTS)};
    queued      = 8'd0;
    old_we      = 1'b1;
    old_data    = 32'd0;
    unique case (kind)
      0: begin
        old_addr = COMMAND;
        old_data = {22'd0, signature[7:6], 2'd0, signature[5:0]};
      end
      4: begin
        // the command waits behind a full queue when the reset comes
        signature[7:6] = 2'd2;
        queued         = {2'd1, 6'($urandom % CONTEXTS)};
        take_percent   = 0;
        write(COMMAND, {22'd0, queued[7:6], 2'd0, queued[5:0]});
        expected_commands.delete();
        old_addr = COMMAND;
        old_data = {22'd0, signature[7:6], 2'd0, signature[5:0]};
      end
      1: begin
        old_addr = CONTROL;
        old_data = $urandom;
      end
      2: begin
        old_we   = 1'b0;
        old_addr = 12'($urandom % 3456);
      end
      default: begin
        old_we   = 1'b0;
        old_addr = RANK + 12'($urandom % CONTEXTS);
      end
    endcase
    old_rank = model_rank[int'(old_addr[5:0]) % CONTEXTS];
    new_addr = 12'($urandom % 3456);
    while (new_addr == old_addr) begin
      new_addr = 12'($urandom % 3456);
    end

    fork
      transfer(old_we, old_addr, old_data, old_response, old_completed);
      begin
        @(posedge cfg_req);
        repeat (offset) cfg_step();
        cfg_rst_n = 1'b0;
        repeat (2) cfg_step();
        cfg_rst_n = 1'b1;
      end
    join

    // an access in the first cycle after the reset
    transfer(1'b0, new_addr, 32'd0, new_response, new_completed);
    if (!new_completed || (new_response != covariance_read(new_addr))) begin
      fail($sformatf("cfg reset kind %0d offset %0d: read after reset returned 0x%08h", kind, offset, new_response));
    end
    if (old_completed && !old_we && (old_addr < 12'hD80) && (old_response != covariance_read(old_addr))) begin
      fail($sformatf("cfg reset kind %0d offset %0d: read before reset returned 0x%08h", kind, offset, old_response));
    end
    if (old_completed && (kind == 3) && (old_response != {29'd0, old_rank})) begin
      fail($sformatf("cfg reset kind %0d offset %0d: RANK read before reset returned 0x%08h", kind, offset, old_response));
    end

    if (kind == 0) begin
      check_commands_taken(signature, old_completed, taken);
    end
    if (kind == 4) begin
      take_percent = 100;
      repeat (200) @(posedge clk);
      taken        = 0;
      queued_taken = 0;
      foreach (u_stub.executed[i]) begin
        if (u_stub.executed[i] == signature) begin
          taken++;
        end else if (u_stub.executed[i] == queued) begin
          queued_taken++;
        end else begin
          fail($sformatf("unexpected command 0x%02h taken", u_stub.executed[i]));
        end
      end
      if ((queued_taken != 1) || (taken > 1) || (old_completed && (taken != 1))) begin
        fail($sformatf("cfg reset offset %0d: queued command taken %0d times, waiting one %0d times",
                       offset, queued_taken, taken));
      end
      u_stub.executed.delete();
      u_stub.executed_time.delete();
    end
    if (kind == 1) begin
      // the write took effect at most once, so CONTROL holds the old or the new value
      check_control_either(old_control, old_data & CONTROL_MASK);
    end
  endtask

  task automatic check_commands_taken(input logic [7:0] signature, input bit acknowledged, output int taken);
    repeat (200) @(posedge clk);
    taken = 0;
    foreach (u_stub.executed[i]) begin
      if (u_stub.executed[i] == signature) begin
        taken++;
      end else begin
        fail($sformatf("unexpected command 0x%02h taken", u_stub.executed[i]));
      end
    end
    if (taken > 1) begin
      fail($sformatf("command 0x%02h taken %0d times", signature, taken));
    end
    if (acknowledged && (taken != 1)) begin
      fail($sformatf("acknowledged command 0x%02h taken %0d times", signature, taken));
    end
    u_stub.executed.delete();
    u_stub.executed_time.delete();
  endtask

  task automatic check_control_either(input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    bit          completed;
    transfer(1'b0, CONTROL, 32'd0, data, completed);
    if (!completed || ((data != old_value) && (data != new_value))) begin
      fail($sformatf("CONTROL reads 0x%08h, expected 0x%08h or 0x%08h", data, old_value, new_value));
    end
    model_control = data;
  endtask

  // A request that a core reset meets either had its answer before the reset
  // and keeps it, or completes after the clear with the answer of the reset state
  task automatic check_after_clear(input string name);
    if (!((clear_done_time > reset_time) && (ack_time > clear_done_time))) begin
      fail($sformatf("%s: acknowledged %0.0f ps after the reset, before the clear ended", name, ack_time - reset_time));
    end
  endtask

  // Commands taken since the last check, against the one that was written
  task automatic check_command_once(input string name, input logic [7:0] signature, input bit acknowledged,
                                    input bit served_after_clear);
    int taken;
    int waited;
    waited = 0;
    while (served_after_clear && (u_stub.executed.size() == 0) && (waited < 2000)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    taken = 0;
    foreach (u_stub.executed[i]) begin
      if (u_stub.executed[i] != signature) begin
        fail($sformatf("%s: unexpected command 0x%02h taken", name, u_stub.executed[i]));
        continue;
      end
      taken++;
      if (served_after_clear && (u_stub.executed_time[i] < clear_done_time)) begin
        fail($sformatf("%s: command taken before the clear ended", name));
      end
      if (!served_after_clear && (u_stub.executed_time[i] > reset_time)) begin
        fail($sformatf("%s: command taken after the reset", name));
      end
    end
    if (taken > 1) begin
      fail($sformatf("%s: command taken %0d times", name, taken));
    end
    if (served_after_clear && (taken != 1)) begin
      fail($sformatf("%s: command served after the clear taken %0d times", name, taken));
    end
    u_stub.executed.delete();
    u_stub.executed_time.delete();
    expected_commands.delete();
  endtask

  // Core reset at a clk offset into a transfer, counted from cfg_req rising,
  // or with anchored set from the core's request level rising
  task automatic core_reset_case(input int kind, input int offset, input int reset_cycles,
                                 input bit with_cfg_reset, input bit anchored);
    string       name;
    logic [11:0] old_addr;
    logic [31:0] old_data;
    logic        old_we;
    logic [31:0] old_response;
    bit          old_completed;
    logic [31:0] before_reset;
    logic [31:0] after_reset;
    bit          answered;
    logic [11:0] new_addr;
    logic [31:0] new_response;
    bit          new_completed;
    logic [7:0]  signature;

    name = $sformatf("core reset kind %0d offset %0d length %0d", kind, offset, reset_cycles);
    if (with_cfg_reset) begin
      name = {name, " with port reset"};
    end
    if (anchored) begin
      name = {name, " from the request level"};
    end
    signature = {2'($urandom_range(1, 2)), 6'($urandom % CONTEXTS)};
    old_we    = 1'b1;
    old_data  = 32'd0;
    unique case (kind)
      0: begin
        old_addr = COMMAND;
        old_data = {22'd0, signature[7:6], 2'd0, signature[5:0]};
      end
      1: begin
        old_addr = CONTROL;
        old_data = $urandom;
      end
      2: begin
        old_we   = 1'b0;
        old_addr = 12'($urandom % 3456);
      end
      3: begin
        old_we   = 1'b0;
        old_addr = CONTROL;
      end
      default: begin
        old_addr = RANK + 12'($urandom % CONTEXTS);
        old_data = {29'd0, 3'($urandom_range(1, 3))};
      end
    endcase
    before_reset = old_we ? 32'd0 : ((old_addr < 12'hD80) ? covariance_read(old_addr) : model_control);
    after_reset  = old_we ? 32'd0 : ((old_addr < 12'hD80) ? covariance_read(old_addr) : 32'h0000_0040);
    u_stub.executed.delete();
    u_stub.executed_time.delete();

    fork
      transfer(old_we, old_addr, old_data, old_response, old_completed);
      begin
        if (anchored) begin
          @(posedge u_registers.request);
        end else begin
          @(posedge cfg_req);
        end
        repeat (offset) clk_step();
        rst_n = 1'b0;
        repeat (reset_cycles) clk_step();
        rst_n = 1'b1;
      end
      if (with_cfg_reset) begin
        @(posedge cfg_req);
        repeat (offset / 4) cfg_step();
        cfg_rst_n = 1'b0;
        repeat (2) cfg_step();
        cfg_rst_n = 1'b1;
      end
    join
    answered = old_completed && ((ack_time < reset_time) || ack_at_reset);
    model_reset();

    if (!old_completed && !with_cfg_reset) begin
      fail($sformatf("%s: waiting request did not complete", name));
    end else if (answered) begin
      answered_before_reset++;
      if (old_response != before_reset) begin
        fail($sformatf("%s: answered request returned 0x%08h, expected 0x%08h", name, old_response, before_reset));
      end
    end else if (old_completed) begin
      served_after_clear++;
      check_after_clear(name);
      if (old_response != after_reset) begin
        fail($sformatf("%s: request served after the clear returned 0x%08h, expected 0x%08h", name, old_response, after_reset));
      end
      if (old_we) begin
        model_write(old_addr, old_data);
      end
    end

    // The next access starts as early as the fabric may start it, often
    // inside the reset, and waits for the clear.
    new_addr = RANK + 12'($urandom % CONTEXTS);
    transfer(1'b0, new_addr, 32'd0, new_response, new_completed);
    if (!new_completed || (new_response != {29'd0, model_rank[int'(new_addr[5:0])]})) begin
      fail($sformatf("%s: RANK read after the reset returned 0x%08h", name, new_response));
    end
    check_after_clear({name, ", next access"});

    if (kind == 0) begin
      check_command_once(name, signature, answered, old_completed && !answered);
    end
    check_read(CONTROL);
    if (kind == 4) begin
      check_read(old_addr);
    end
  endtask

  // Longest time from the end of the clear to cfg_ack of a request that waited
  real after_clear_read = 0.0;
  real after_clear_write = 0.0;

  // A request raised a number of clk cycles after rst_n fell, during the
  // reset or the clear, completes after the clear with its effect. The reset
  // falls align clk cycles after a cfg_clk edge.
  task automatic request_in_reset(input logic we, input logic [11:0] addr, input logic [31:0] data,
                                  input int reset_cycles, input int raise_after, input int align);
    string       name;
    logic [31:0] response;
    logic [31:0] expected;
    bit          completed;

    name = $sformatf("of 0x%03h raised %0d cycles into a reset of %0d, %0d after cfg_clk", addr, raise_after, reset_cycles, align);
    name = we ? {"write ", name} : {"read ", name};
    @(posedge cfg_clk);
    fork
      begin
        repeat (align + 1) clk_step();
        rst_n = 1'b0;
        repeat (reset_cycles) clk_step();
        rst_n = 1'b1;
      end
      begin
        wait (rst_n == 1'b0);
        repeat (raise_after) @(posedge clk);
        transfer(we, addr, data, response, completed);
      end
    join
    model_reset();
    expected = we ? 32'd0 : ((addr < 12'hD80) ? covariance_read(addr) : ((addr == CONTROL) ? model_control : 32'hXXXX_XXXX));
    if (!completed) begin
      fail($sformatf("%s: did not complete", name));
      return;
    end
    check_after_clear(name);
    if (we && ((ack_time - clear_done_time) / CFG_PERIOD > after_clear_write)) begin
      after_clear_write = (ack_time - clear_done_time) / CFG_PERIOD;
    end
    if (!we && ((ack_time - clear_done_time) / CFG_PERIOD > after_clear_read)) begin
      after_clear_read = (ack_time - clear_done_time) / CFG_PERIOD;
    end
    if (response !== expected) begin
      fail($sformatf("%s: returned 0x%08h, expected 0x%08h", name, response, expected));
    end
    if (we) begin
      model_write(addr, data);
    end
  endtask

  // A COMMAND write that waits behind a full queue when the core resets is
  // taken once, after the clear
  task automatic command_in_reset(input int reset_cycles, input int delay);
    string       name;
    logic [7:0]  queued;
    logic [7:0]  waiting;
    logic [31:0] response;
    bit          completed;

    name    = $sformatf("COMMAND waiting on a full queue, reset of %0d after %0d cycles", reset_cycles, delay);
    queued  = {2'd1, 6'($urandom % CONTEXTS)};
    waiting = {2'd1, 6'($urandom % CONTEXTS)};
    take_percent = 0;
    write(COMMAND, {22'd0, queued[7:6], 2'd0, queued[5:0]});
    u_stub.executed.delete();
    u_stub.executed_time.delete();
    fork
      transfer(1'b1, COMMAND, {22'd0, waiting[7:6], 2'd0, waiting[5:0]}, response, completed);
      begin
        wait (u_registers.state == u_registers.COMMAND);
        repeat (delay) clk_step();
        rst_n = 1'b0;
        repeat (reset_cycles) clk_step();
        rst_n = 1'b1;
      end
    join
    model_reset();
    if (!completed) begin
      fail($sformatf("%s: did not complete", name));
    end else begin
      served_after_clear++;
      check_after_clear(name);
    end
    take_percent = 100;
    check_command_once(name, waiting, 1'b0, 1'b1);
    take_percent = 40;
  endtask

  // Writes and commands that reach the core while a stale level is up
  int  port_effects = 0;
  bit  watch_effects = 1'b0;

  always @(posedge clk) begin
    if (watch_effects && (u_registers.write_strobe || u_registers.enqueue)) begin
      port_effects++;
    end
  end

  // Plant a power-up state in the register port, with a request level held
  // high, a write behind it and the fabric idle
  task automatic plant_stale_level(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] state_code;
    state_code = 2'($urandom);
    force u_cfg_port.cfg_rst_n_q = 1'b1;
    force u_cfg_port.state = type(u_cfg_port.state)'(state_code);
    force u_cfg_port.xfer_req = 1'b1;
    force u_cfg_port.hold_we = 1'b1;
    force u_cfg_port.hold_addr = addr;
    force u_cfg_port.hold_wdata = data;
    force u_cfg_port.cfg_ack = 1'($urandom);
    force u_cfg_port.ack_settled = 2'($urandom);
    force u_cfg_port.u_ack_sync.stage1 = 1'($urandom);
    force u_cfg_port.u_ack_sync.stage2 = 1'($urandom);
    force u_registers.xfer_ack = 1'($urandom);
    force u_registers.resp_data = $urandom;
    #(DRIVE_DELAY);
    release u_cfg_port.cfg_rst_n_q;
    release u_cfg_port.state;
    release u_cfg_port.xfer_req;
    release u_cfg_port.hold_we;
    release u_cfg_port.hold_addr;
    release u_cfg_port.hold_wdata;
    release u_cfg_port.cfg_ack;
    release u_cfg_port.ack_settled;
    release u_cfg_port.u_ack_sync.stage1;
    release u_cfg_port.u_ack_sync.stage2;
    release u_registers.xfer_ack;
    release u_registers.resp_data;
  endtask

  // A level that the port raised before cfg_rst_n ever acted on it is never
  // executed, whether cfg_clk starts late or runs with the port in its
  // power-up state. The core is reset alone first and the port later.
  task automatic stale_level_case(input bit clock_running, input int port_reset_after);
    string       name;
    logic [11:0] addr;
    logic [31:0] data;
    int          pick;

    pick = $urandom % 4;
    unique case (pick)
      0: begin
        addr = CONTROL;
        data = 32'h00FF_0FF1;
      end
      1: begin
        addr = COMMAND;
        data = {22'd0, 2'd1, 2'd0, 6'($urandom % CONTEXTS)};
      end
      2: begin
        addr = RANK + 12'($urandom % CONTEXTS);
        data = 32'd1;
      end
      default: begin
        addr = COUNT + 12'($urandom % CONTEXTS);
        data = 32'h0000_00A5;
      end
    endcase
    name = $sformatf("stale write of 0x%03h, port reset %0d cycles after the core reset", addr, port_reset_after);
    name = clock_running ? {name, ", cfg_clk running"} : {name, ", cfg_clk stopped"};

    cfg_clk_running = clock_running;
    @(negedge cfg_clk);
    plant_stale_level(addr, data);
    watch_effects = 1'b1;
    port_effects  = 0;
    clk_step();
    rst_n = 1'b0;
    repeat (4 + $urandom % 7) clk_step();
    rst_n = 1'b1;
    repeat (port_reset_after) clk_step();

    // the port starts and is reset
    cfg_clk_running = 1'b1;
    cfg_step();
    cfg_rst_n = 1'b0;
    repeat (2) cfg_step();
    cfg_rst_n = 1'b1;
    while (!clear_done) begin
      clk_step();
    end
    repeat (100) clk_step();
    watch_effects = 1'b0;
    model_reset();

    if (port_effects != 0) begin
      fail($sformatf("%s: %0d writes or commands executed", name, port_effects));
    end
    if (u_stub.executed.size() != 0) begin
      fail($sformatf("%s: %0d commands taken", name, u_stub.executed.size()));
    end
    u_stub.executed.delete();
    u_stub.executed_time.delete();
    check_read(CONTROL);
    check_read(FLAGS);
    check_read(addr);
  endtask

  // A request that waits while cfg_clk is stopped and the core resets is
  // served after the clear once cfg_clk runs again
  task automatic paused_request_case(input int kind);
    string       name;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] response;
    bit          completed;
    logic [7:0]  queued;
    logic [7:0]  signature;

    name      = $sformatf("request kind %0d waiting through a core reset with cfg_clk stopped", kind);
    signature = {2'd2, 6'($urandom % CONTEXTS)};
    if (kind == 0) begin
      addr = COMMAND;
      data = {22'd0, signature[7:6], 2'd0, signature[5:0]};
      queued = {2'd1, 6'($urandom % CONTEXTS)};
      take_percent = 0;
      write(COMMAND, {22'd0, queued[7:6], 2'd0, queued[5:0]});
    end else begin
      addr = RANK + 12'($urandom % CONTEXTS);
      data = {29'd0, 3'($urandom_range(1, 3))};
    end
    u_stub.executed.delete();
    u_stub.executed_time.delete();

    fork
      transfer(1'b1, addr, data, response, completed);
      begin
        @(posedge xfer_req);
        cfg_clk_running = 1'b0;
        clk_step();
        rst_n = 1'b0;
        repeat (4) clk_step();
        rst_n = 1'b1;
        repeat (300) clk_step();
        take_percent = 100;
        cfg_clk_running = 1'b1;
      end
    join
    model_reset();
    if (!completed || (response != 32'd0)) begin
      fail($sformatf("%s: completed %0d with 0x%08h", name, completed, response));
    end else if (ack_at_reset) begin
      answered_before_reset++;
    end else begin
      served_after_clear++;
      check_after_clear(name);
      model_write(addr, data);
    end
    if (kind == 0) begin
      check_command_once(name, signature, ack_at_reset, !ack_at_reset);
    end else begin
      check_read(addr);
    end
    take_percent = 40;
  endtask

  // random start state for the reset cases
  task automatic scramble();
    write(CONTROL, $urandom);
    write(RANK + 12'($urandom % CONTEXTS), {29'd0, 3'($urandom_range(1, 4))});
    grant_percent = $urandom_range(20, 100);
    take_percent  = $urandom_range(5, 100);
  endtask

  // the tests
  initial begin
    bit          second_done;
    int          transfers;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    $display("seed %0d, cfg_clk phase %0.1f ps", seed, cfg_phase);
    model_reset();

    // power-up with both resets, then an access in the first cycle after them
    repeat (6) clk_step();
    cfg_step();
    cfg_rst_n = 1'b1;
    clk_step();
    rst_n = 1'b1;
    check_read(CONTROL);
    if (ack_time < clear_done_time) begin
      fail("first access completed before the post-reset clear ended");
    end
    check_read(STATUS);

    // cycle counts
    measure("control_write", 1'b1, CONTROL, 32'h0000_0041);
    measure("control_read", 1'b0, CONTROL, 32'd0);
    measure("command_write", 1'b1, COMMAND, 32'h0000_0105);
    measure("covariance_read", 1'b0, 12'h123, 32'd0);
    check_commands();

    // reset values
    grant_percent = 60;
    take_percent  = 40;
    write(CONTROL, 32'h0000_0040);
    check_everything();
    for (int i = 0; i < 4; i++) begin
      check_read(SNAPSHOTS + 12'(i));
    end

    // CONTROL fields
    for (int i = 0; i < 20; i++) begin
      write(CONTROL, $urandom);
      check_read(CONTROL);
      if ((ctrl_enable != model_control[0]) || (ctrl_k != model_control[7:4]) ||
          (ctrl_m != model_control[11:8]) || (trigger_count != model_control[23:16])) begin
        fail("CONTROL outputs differ from the register");
      end
    end

    // STATUS inputs
    for (int i = 0; i < 32; i++) begin
      engine_busy  = i[0];
      updater_busy = i[1];
      cmd_waiting  = i[2];
      slots_in_use = i[4:3];
      check_read(STATUS);
    end
    engine_busy  = 1'b0;
    updater_busy = 1'b0;
    cmd_waiting  = 1'b0;
    slots_in_use = 2'd0;

    // RANK and COUNT, legal and illegal
    for (int c = 0; c < 64; c++) begin
      write(RANK + 12'(c), {29'd0, 3'($urandom_range(1, 4))});
      write(COUNT + 12'(c), $urandom);
    end
    for (int value = 0; value < 8; value++) begin
      write(RANK + 12'($urandom % CONTEXTS), 32'(value));
      check_read(FLAGS);
      write(FLAGS, 32'h4);
    end
    check_everything();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rank_table[3*c +: 3] != model_rank[c]) begin
        fail($sformatf("rank_table of context %0d is %0d", c, rank_table[3*c +: 3]));
      end
    end

    // commands, legal and illegal
    for (int i = 0; i < 40; i++) begin
      write(COMMAND, random_write_data(COMMAND));
      check_read(FLAGS);
      write(FLAGS, 32'h2);
    end
    check_commands();

    // a second command waits at the port until the first has been taken
    take_percent = 0;
    write(COMMAND, 32'h0000_0101);
    check_read(STATUS);
    second_done = 1'b0;
    fork
      begin
        write(COMMAND, 32'h0000_0202);
        second_done = 1'b1;
      end
      begin
        repeat (400) @(posedge clk);
        if (second_done) begin
          fail("second command acknowledged while the queue was full");
        end
        take_percent = 100;
      end
    join
    check_commands();
    take_percent = 40;

    // FLAGS events, write 1 to clear, and events against the clear
    want_dropped = 1;
    want_floor   = 4'b1010;
    repeat (4) @(posedge clk);
    model_flags = model_flags | 32'h0000_0A01;
    check_read(FLAGS);
    write(FLAGS, 32'h0000_0800);
    check_read(FLAGS);
    write(FLAGS, 32'h0000_0000);
    check_read(FLAGS);
    write(FLAGS, 32'hFFFF_FFFF);
    check_read(FLAGS);
    hold_dropped = 1'b1;
    repeat (4) @(posedge clk);
    write(FLAGS, 32'h0000_0001);
    model_flags = model_flags | 32'h1;
    check_read(FLAGS);
    hold_dropped = 1'b0;
    repeat (4) @(posedge clk);
    write(FLAGS, 32'h0000_0001);
    check_read(FLAGS);
    race_mode = 1;
    write(FLAGS, 32'h0000_0001);
    race_mode = 0;
    model_flags = model_flags | 32'h1;
    check_read(FLAGS);
    race_mode = 2;
    write(FLAGS, 32'h0000_0001);
    race_mode = 0;
    check_read(FLAGS);

    // counters, with events during the reads
    counter_events = 1'b1;
    for (int i = 0; i < 40; i++) begin
      check_read(SNAPSHOTS + 12'(i % 4));
      write(SNAPSHOTS + 12'(i % 4), $urandom);
    end
    counter_events = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      check_read(SNAPSHOTS + 12'(i));
    end

    // unmapped and read-only addresses
    read_request_cycles = 0;
    for (int a = 'hD80; a < 'h1000; a++) begin
      if (((a >= 12'hD80) && (a < 12'hE00)) || ((a >= 12'hE08) && (a < 12'hE40)) || (a >= 12'hEC0) ||
          ((a >= 12'hE70) && (a < 12'hE80)) || ((a >= 12'hEB0) && (a < 12'hEC0)) || (a == 'hE01)) begin
        check_read(12'(a));
      end
    end
    for (int i = 0; i < 200; i++) begin
      logic [11:0] address;
      address = (i < 100) ? 12'($urandom % 3456) : 12'hD80 + 12'($urandom % 128);
      write(address, $urandom);
    end
    write(STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      write(SNAPSHOTS + 12'(i), 32'hFFFF_FFFF);
    end
    if (read_request_cycles != 0) begin
      fail("a write or a register read reached the bank arbiter");
    end
    check_everything();

    // every covariance word
    for (int a = 0; a < 3456; a++) begin
      if ((a % 64) == 0) begin
        grant_percent = $urandom_range(10, 100);
      end
      check_read(12'(a));
    end

    // random traffic
    counter_events = 1'b1;
    for (transfers = 0; transfers < 3000; transfers++) begin
      logic [11:0] address;
      address = random_address();
      if ((transfers % 16) == 0) begin
        engine_busy   = 1'($urandom);
        updater_busy  = 1'($urandom);
        cmd_waiting   = 1'($urandom);
        slots_in_use  = 2'($urandom);
        grant_percent = $urandom_range(10, 100);
        take_percent  = $urandom_range(5, 100);
      end
      if ((address == STATUS) && (take_percent < 100)) begin
        address = CONTROL;
      end
      if (($urandom % 2) == 1) begin
        write(address, random_write_data(address));
      end else begin
        check_read(address);
      end
      if ((transfers % 100) == 99) begin
        check_commands();
      end
    end
    counter_events = 1'b0;
    engine_busy  = 1'b0;
    updater_busy = 1'b0;
    cmd_waiting  = 1'b0;
    slots_in_use = 2'd0;
    check_commands();
    check_everything();

    // register port reset alone at every cfg_clk offset of a transfer
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        scramble();
        cfg_reset_case(kind, offset);
      end
    end
    check_everything();

    // core reset alone at every clk offset of a transfer
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 44; offset++) begin
        scramble();
        core_reset_case(kind, offset, 4 + (offset % 7), 1'b0, 1'b0);
      end
    end

    // core reset at every clk offset around the core's answer
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        scramble();
        core_reset_case(kind, offset, 4, 1'b0, 1'b1);
        scramble();
        core_reset_case(kind, offset, 8, 1'b0, 1'b1);
      end
    end

    // both resets together
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 44; offset += 3) begin
        scramble();
        core_reset_case(kind, offset, 4, 1'b1, 1'b0);
      end
    end
    check_everything();

    // a read of CONTROL raised 4 cycles into a reset of 5, and at every other
    // point of the reset and the start of the clear
    for (int raise_after = 0; raise_after < 14; raise_after++) begin
      for (int align = 0; align < 4; align++) begin
        write(CONTROL, 32'h0000_0171);
        request_in_reset(1'b0, CONTROL, 32'd0, 5, raise_after, align);
        check_read(CONTROL);
      end
    end

    // writes of RANK[5] = 3 and of CONTROL raised 0 to 13 cycles after rst_n
    // fell in a reset of 8
    for (int raise_after = 0; raise_after < 14; raise_after++) begin
      for (int align = 0; align < 4; align++) begin
        write(RANK + 12'd5, 32'd2);
        request_in_reset(1'b1, RANK + 12'd5, 32'd3, 8, raise_after, align);
        check_read(RANK + 12'd5);
        write(CONTROL, 32'h0000_0171);
        request_in_reset(1'b1, CONTROL, 32'h0003_0561, 8, raise_after, align);
        check_read(CONTROL);
      end
    end

    // requests raised around the end of the clear
    for (int raise_after = 236; raise_after < 252; raise_after++) begin
      request_in_reset(1'b1, RANK + 12'($urandom % CONTEXTS), 32'($urandom_range(1, 4)), 4, raise_after, raise_after % 4);
      check_everything();
    end

    // a COMMAND write waiting on a full queue, met by a reset of 4 to 10
    for (int reset_cycles = 4; reset_cycles <= 10; reset_cycles++) begin
      for (int delay = 0; delay < 3; delay++) begin
        command_in_reset(reset_cycles, delay);
      end
    end

    // a request waiting while cfg_clk is stopped, met by a core reset
    for (int i = 0; i < 6; i++) begin
      paused_request_case(i % 2);
    end

    // levels left by the power-up state: cfg_clk started late, or running
    // with the port not yet reset, each with a core reset alone first
    for (int i = 0; i < 40; i++) begin
      stale_level_case(i[0], (i < 20) ? 20 * i : $urandom_range(0, 400));
    end
    check_everything();

    $display("CYCLES after_clear_read  cfg_clk %0.1f", after_clear_read);
    $display("CYCLES after_clear_write cfg_clk %0.1f", after_clear_write);

    if (u_stub.errors != 0) begin
      errors += u_stub.errors;
    end
    $display("%0d errors, %0d reads granted, requests met by a core reset: %0d answered before it, %0d served after the clear",
             errors, u_stub.grants, answered_before_reset, served_after_clear);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0e10);
    $display("ERROR watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
