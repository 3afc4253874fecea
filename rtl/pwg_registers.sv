// Core side of the register port and the register map. Once the synchronized
// request level is high and the post-reset clear has ended, the address and
// data held by the cfg_clk side are loaded and the access runs in the core
// domain. It ends by raising the acknowledge level with the read data held
// beside it. Covariance reads go through the bank arbiter and commands through
// a one-entry queue.
module pwg_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // handshake with the cfg_clk domain
  input  logic         xfer_req,
  input  logic         hold_we,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         xfer_ack,
  output logic [31:0]  resp_data,

  // control fields
  output logic         ctrl_enable,
  output logic [3:0]   ctrl_k,
  output logic [3:0]   ctrl_m,
  output logic [7:0]   trigger_count,
  output logic [143:0] rank_table,

  // command queue
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_context,
  input  logic         cmd_ready,

  // snapshot counts in the input stage
  output logic         cnt_wr_valid,
  output logic [5:0]   cnt_wr_context,
  output logic [7:0]   cnt_wr_data,
  output logic [5:0]   cnt_rd_context,
  input  logic [7:0]   cnt_rd_data,

  // covariance read through the bank arbiter
  output logic         reg_rd_valid,
  output logic [2:0]   reg_rd_bank,
  output logic [7:0]   reg_rd_addr,
  input  logic         reg_rd_grant,
  input  logic         reg_rd_done,
  input  logic [63:0]  reg_rd_data,

  // status
  input  logic         clear_done,
  input  logic         engine_busy,
  input  logic         updater_busy,
  input  logic         cmd_waiting,
  input  logic [1:0]   slots_in_use,

  // events
  input  logic         ev_snapshot,
  input  logic         ev_type2,
  input  logic         ev_dropped,
  input  logic         ev_result,
  input  logic [3:0]   floor_event
);

  localparam int CONTEXTS = 48;

  typedef enum logic [2:0] {
    ACK,
    IDLE,
    EXECUTE,
    COMMAND,
    WINDOW_ENTRY,
    WINDOW_WORD,
    WINDOW_REQUEST,
    WINDOW_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  // A write is answered with zero, or with this word when it was not taken
  localparam logic [31:0] RETRY = 32'd1;

  // request level
  // The synchronizer runs through a core reset, so that the reset can see
  // whether an answered request is still waiting for its acknowledge.
  logic request;

  pwg_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_req),
    .q     (request)
  );

  // A level that has stayed high since the core reset may have been raised
  // before the register port was ever reset. Such a write is answered with
  // RETRY and taken only once the port has raised it again.
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (!request) begin
      fresh <= 1'b0;
    end
  end

  // held request
  logic        access_load;
  logic        access_clk;
  logic        access_we;
  logic [11:0] access_addr;
  // Bits [31:24] and [15:12] of a write belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] access_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // An acknowledge that a core reset kept holds off the next request
  logic start;

  assign start       = (state == IDLE) && request && clear_done && !xfer_ack;
  assign access_load = start;

  pwg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= hold_we;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // address decode
  logic [5:0] access_context;
  logic       context_valid;
  logic       is_covariance;
  logic       is_control;
  logic       is_command;
  logic       is_status;
  logic       is_flags;
  logic       is_snapshots;
  logic       is_type2s;
  logic       is_dropped;
  logic       is_results;
  logic       is_rank;
  logic       is_count;

  assign access_context = access_addr[5:0];
  assign context_valid  = access_context < 6'(CONTEXTS);
  assign is_covariance  = access_addr < 12'hD80;
  assign is_control     = access_addr == 12'hE00;
  assign is_command     = access_addr == 12'hE01;
  assign is_status      = access_addr == 12'hE02;
  assign is_flags       = access_addr == 12'hE03;
  assign is_snapshots   = access_addr == 12'hE04;
  assign is_type2s      = access_addr == 12'hE05;
  assign is_dropped     = access_addr == 12'hE06;
  assign is_results     = access_addr == 12'hE07;
  assign is_rank        = access_addr[11:6] == 6'b111001;
  assign is_count       = access_addr[11:6] == 6'b111010;

  // write strobes
  logic       write_strobe;
  logic       control_write;
  logic       flags_write;
  logic       rank_write;
  logic       rank_legal;
  logic       command_write;
  logic       command_legal;
  logic [1:0] command_operation;
  logic [5:0] command_context;

  assign write_strobe      = (state == EXECUTE) && request && access_we && !fresh;
  assign control_write     = write_strobe && is_control;
  assign flags_write       = write_strobe && is_flags;
  assign rank_write        = write_strobe && is_rank;
  assign rank_legal        = context_valid && (access_wdata[2:0] >= 3'd1) && (access_wdata[2:0] <= 3'd4);
  assign command_write     = write_strobe && is_command;
  assign command_operation = access_wdata[9:8];
  assign command_context   = access_wdata[5:0];
  assign command_legal     = ((command_operation == 2'd1) || (command_operation == 2'd2)) && (command_context < 6'(CONTEXTS));

  assign cnt_wr_valid   = write_strobe && is_count && context_valid;
  assign cnt_wr_context = access_context;
  assign cnt_wr_data    = access_wdata[7:0];
  assign cnt_rd_context = access_context;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      ctrl_k        <= 4'd4;
      ctrl_m        <= 4'd0;
      trigger_count <= 8'd0;
    end else if (control_write) begin
      ctrl_enable   <= access_wdata[0];
      ctrl_k        <= access_wdata[7:4];
      ctrl_m        <= access_wdata[11:8];
      trigger_count <= access_wdata[23:16];
    end
  end

  // RANK table
  logic [2:0] rank [CONTEXTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!rst_n) begin
        rank[c] <= 3'd4;
      end else if (rank_write && rank_legal && (access_context == 6'(c))) begin
        rank[c] <= access_wdata[2:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      rank_table[3*c +: 3] = rank[c];
    end
  end

  // command queue
  logic enqueue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid   <= 1'b0;
      cmd_op      <= 2'd0;
      cmd_context <= 6'd0;
    end else if (enqueue) begin
      cmd_valid   <= 1'b1;
      cmd_op      <= command_operation;
      cmd_context <= command_context;
    end else if (cmd_ready) begin
      cmd_valid   <= 1'b0;
    end
  end

  // FLAGS
  logic [11:0] flags;
  logic [11:0] flags_set;
  logic [11:0] flags_clear;

  assign flags_set   = {floor_event, 5'd0, rank_write && !rank_legal, command_write && !command_legal, ev_dropped};
  assign flags_clear = flags_write ? access_wdata[11:0] : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 12'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // event counters
  logic [31:0] snapshots;
  logic [31:0] type2s;
  logic [31:0] dropped;
  logic [31:0] results;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshots <= 32'd0;
      type2s    <= 32'd0;
      dropped   <= 32'd0;
      results   <= 32'd0;
    end else begin
      if (ev_snapshot) begin
        snapshots <= snapshots + 32'd1;
      end
      if (ev_type2) begin
        type2s <= type2s + 32'd1;
      end
      if (ev_dropped) begin
        dropped <= dropped + 32'd1;
      end
      if (ev_result) begin
        results <= results + 32'd1;
      end
    end
  end

  // register read
  logic        busy;
  logic [31:0] read_value;

  // BUSY also covers any job in the updater, so that a clear command reads as
  // busy until its last write.
  assign busy = engine_busy || updater_busy || cmd_waiting || cmd_valid;

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value = {8'd0, trigger_count, 4'd0, ctrl_m, ctrl_k, 3'd0, ctrl_enable};
    end
    if (is_status) begin
      read_value = {28'd0, slots_in_use, busy, clear_done};
    end
    if (is_flags) begin
      read_value = {20'd0, flags};
    end
    if (is_snapshots) begin
      read_value = snapshots;
    end
    if (is_type2s) begin
      read_value = type2s;
    end
    if (is_dropped) begin
      read_value = dropped;
    end
    if (is_results) begin
      read_value = results;
    end
    if (is_rank && context_valid) begin
      read_value = {29'd0, rank[access_context]};
    end
    if (is_count && context_valid) begin
      read_value = {24'd0, cnt_rd_data};
    end
  end

  // covariance address
  // Word a of the window holds context a / 72. We form a / 72 as
  // (a / 8) * 57 / 512, which is exact for every 9-bit a / 8.
  logic        window_clk;
  logic        window_load;
  // Only the quotient bits of the product and the entry bits of the remainder
  // are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] window_product;
  logic [11:0] window_remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  window_context;
  logic [5:0]  window_entry;
  logic [7:0]  window_base;
  logic [7:0]  window_word;

  assign window_product   = {access_addr[11:3], 6'd0} - {3'd0, access_addr[11:3], 3'd0} + {6'd0, access_addr[11:3]};
  assign window_remainder = access_addr - {window_context, 6'd0} - {3'd0, window_context, 3'd0};

  // The window registers share one gate and load in each of the three steps,
  // so a later step reloads the earlier registers from unchanged inputs.
  assign window_load = (state == EXECUTE) || (state == WINDOW_ENTRY) || (state == WINDOW_WORD);

  pwg_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_context <= window_product[14:9];
    window_entry   <= window_remainder[6:1];
    window_base    <= {window_context, 2'd0} + {2'd0, window_context};
    window_word    <= window_base + {5'd0, window_entry[5:3]};
  end

  assign reg_rd_valid = state == WINDOW_REQUEST;
  assign reg_rd_bank  = window_entry[2:0];
  assign reg_rd_addr  = window_word;

  // request sequence
  logic        finish;
  logic [31:0] finish_data;

  always_comb begin
    state_next  = state;
    finish      = 1'b0;
    finish_data = 32'd0;
    enqueue     = 1'b0;

    unique case (state)
      ACK: begin
        if (!request) begin
          state_next = IDLE;
        end
      end

      IDLE: begin
        if (start) begin
          state_next = EXECUTE;
        end
      end

      EXECUTE: begin
        if (!request) begin
          state_next = IDLE;
        end else if (access_we && fresh) begin
          finish      = 1'b1;
          finish_data = RETRY;
        end else if (access_we && is_command && command_legal) begin
          state_next = COMMAND;
        end else if (!access_we && is_covariance) begin
          state_next = WINDOW_ENTRY;
        end else begin
          finish      = 1'b1;
          finish_data = access_we ? 32'd0 : read_value;
        end
      end

      COMMAND: begin
        if (!request) begin
          state_next = IDLE;
        end else if (!cmd_valid) begin
          enqueue = 1'b1;
          finish  = 1'b1;
        end
      end

      WINDOW_ENTRY: begin
        if (!request) begin
          state_next = IDLE;
        end else begin
          state_next = WINDOW_WORD;
        end
      end

      WINDOW_WORD: begin
        if (!request) begin
          state_next = IDLE;
        end else begin
          state_next = WINDOW_REQUEST;
        end
      end

      WINDOW_REQUEST: begin
        if (!request) begin
          state_next = IDLE;
        end else if (reg_rd_grant) begin
          state_next = WINDOW_WAIT;
        end
      end

      WINDOW_WAIT: begin
        if (!request) begin
          state_next = IDLE;
        end else if (reg_rd_done) begin
          finish      = 1'b1;
          finish_data = access_addr[0] ? reg_rd_data[63:32] : reg_rd_data[31:0];
        end
      end
    endcase

    if (finish) begin
      state_next = ACK;
    end
  end

  // acknowledge level and read data
  // A core reset keeps an acknowledge whose request level is still high, with
  // its read data, because the other side may not have taken it yet. It then
  // falls with the request level. Every other request is forgotten and waits
  // at the port for the clear to end. The state itself always resets to IDLE,
  // so that an unknown power-up acknowledge cannot hold it unknown in a
  // four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      xfer_ack <= xfer_ack && request;
    end else begin
      state    <= state_next;
      xfer_ack <= (state_next == ACK) || ((state == IDLE) && xfer_ack && request);
    end
  end

  always_ff @(posedge clk) begin
    if (!xfer_ack) begin
      if (!rst_n) begin
        resp_data <= 32'd0;
      end else if (finish) begin
        resp_data <= finish_data;
      end
    end
  end

endmodule
