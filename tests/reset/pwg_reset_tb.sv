`timescale 1ns/1ps

// Four-state reset check: every control output is known once the resets have acted
module pwg_reset_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic snapshot_valid;
  logic snapshot_ready;
  logic [255:0] snapshot_data;
  logic [5:0] snapshot_context;
  logic type2_valid;
  logic type2_ready;
  logic [255:0] type2_data;
  logic [5:0] type2_context;
  logic [1:0] type2_layer;
  logic weight_valid;
  logic weight_ready;
  logic [255:0] weight_data;
  logic [5:0] weight_context;
  logic [1:0] weight_layer;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  always #0.5086 clk = ~clk;
  always #2.0345 cfg_clk = ~cfg_clk;

  pwg dut (.*);

  int errors = 0;

  task automatic check_known(input string when);
    if ($isunknown({snapshot_ready, type2_ready, weight_valid, cfg_ack, scan_out})) begin
      $display("RESET FAIL: control output unknown %s: snapshot_ready=%b type2_ready=%b weight_valid=%b cfg_ack=%b scan_out=%b",
               when, snapshot_ready, type2_ready, weight_valid, cfg_ack, scan_out);
      errors++;
    end
  endtask

  initial begin
    // inputs stay unknown until the resets start, as after power-up
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    snapshot_valid = 1'bx;
    snapshot_data = 'x;
    snapshot_context = 'x;
    type2_valid = 1'bx;
    type2_data = 'x;
    type2_context = 'x;
    type2_layer = 'x;
    weight_ready = 1'bx;
    cfg_req = 1'bx;
    cfg_we = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    #10;

    // both resets at their minimum lengths, valid and request inputs low
    snapshot_valid = 1'b0;
    type2_valid = 1'b0;
    weight_ready = 1'b1;
    cfg_req = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;

    // one register stage at each reset pin, then every control output must be known
    repeat (3) @(negedge cfg_clk);
    check_known("after reset");
    repeat (300) begin
      @(negedge clk);
      check_known("during the post-reset clear");
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d samples with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
