// Core-side stand-ins for the register unit test: bank arbiter read port,
// input-stage count port and command sink, and the post-reset clear walk
module pwg_registers_core_stub
  import pwg_registers_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          grant_percent,
  input  int          take_percent,

  // bank arbiter register read
  input  logic        reg_rd_valid,
  input  logic [2:0]  reg_rd_bank,
  input  logic [7:0]  reg_rd_addr,
  output logic        reg_rd_grant,
  output logic        reg_rd_done,
  output logic [63:0] reg_rd_data,

  // input stage
  input  logic        cnt_wr_valid,
  input  logic [5:0]  cnt_wr_context,
  input  logic [7:0]  cnt_wr_data,
  input  logic [5:0]  cnt_rd_context,
  output logic [7:0]  cnt_rd_data,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [5:0]  cmd_context,
  output logic        cmd_ready,

  // sequencer
  output logic        clear_done
);

  timeunit 1ps;
  timeprecision 100fs;

  int errors = 0;
  int grants = 0;
  logic [7:0] executed [$];
  realtime executed_time [$];

  // post-reset clear walk
  int clear_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_step <= 0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_step <= clear_step + 1;
      clear_done <= clear_step == 239;
    end
  end

  // bank arbiter: the updater takes the bank on random cycles
  logic       bank_free;
  logic [2:0] done_pipe;
  logic [2:0] bank_pipe [3];
  logic [7:0] addr_pipe [3];
  logic       granted_last;
  logic [2:0] held_bank;
  logic [7:0] held_addr;
  logic       held_valid;

  initial bank_free = 1'b1;

  always @(negedge clk) begin
    bank_free <= ($urandom % 100) < grant_percent;
  end

  assign reg_rd_grant = bank_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pipe <= 3'd0;
    end else begin
      done_pipe <= {done_pipe[1:0], reg_rd_valid && reg_rd_grant};
    end
    bank_pipe[0] <= reg_rd_bank;
    addr_pipe[0] <= reg_rd_addr;
    bank_pipe[1] <= bank_pipe[0];
    addr_pipe[1] <= addr_pipe[0];
    bank_pipe[2] <= bank_pipe[1];
    addr_pipe[2] <= addr_pipe[1];
  end

  assign reg_rd_done = done_pipe[2];
  assign reg_rd_data = done_pipe[2] ? covariance_word(bank_pipe[2], addr_pipe[2]) : 64'hDEAD_BEEF_DEAD_BEEF;

  // read request rules
  always_ff @(posedge clk) begin
    granted_last <= rst_n && reg_rd_valid && reg_rd_grant;
    held_valid   <= rst_n && reg_rd_valid && !reg_rd_grant;
    held_bank    <= reg_rd_bank;
    held_addr    <= reg_rd_addr;
    if (rst_n && reg_rd_valid && reg_rd_grant) begin
      grants <= grants + 1;
    end
    if (rst_n && granted_last && reg_rd_valid) begin
      $display("ERROR %0t: read request still valid after its grant", $realtime);
      errors <= errors + 1;
    end
    if (rst_n && held_valid && reg_rd_valid && ((reg_rd_bank != held_bank) || (reg_rd_addr != held_addr))) begin
      $display("ERROR %0t: read request changed while waiting for its grant", $realtime);
      errors <= errors + 1;
    end
  end

  // snapshot counts
  logic [7:0] counts [CONTEXTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        counts[c] <= 8'd0;
      end
    end else if (cnt_wr_valid) begin
      if (int'(cnt_wr_context) < CONTEXTS) begin
        counts[cnt_wr_context] <= cnt_wr_data;
      end else begin
        $display("ERROR %0t: count write for context %0d", $realtime, cnt_wr_context);
        errors <= errors + 1;
      end
    end
  end

  assign cnt_rd_data = (int'(cnt_rd_context) < CONTEXTS) ? counts[cnt_rd_context] : 8'hEE;

  // command sink
  logic take;

  initial take = 1'b0;

  always @(negedge clk) begin
    take <= ($urandom % 100) < take_percent;
  end

  assign cmd_ready = cmd_valid && take && rst_n;

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      executed.push_back({cmd_op, cmd_context});
      executed_time.push_back($realtime);
      if (!((cmd_op == 2'd1) || (cmd_op == 2'd2)) || (int'(cmd_context) >= CONTEXTS)) begin
        $display("ERROR %0t: illegal command op %0d context %0d taken", $realtime, cmd_op, cmd_context);
        errors <= errors + 1;
      end
    end
  end

endmodule
