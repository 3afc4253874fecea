`timescale 1ns/1ps

// Four-state reset check of a pwg gate-level netlist
module pwg_reset_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic snapshot_valid = 1'b0;
  logic snapshot_ready;
  logic [255:0] snapshot_data = '0;
  logic [5:0] snapshot_context = '0;
  logic type2_valid = 1'b0;
  logic type2_ready;
  logic [255:0] type2_data = '0;
  logic [5:0] type2_context = '0;
  logic [1:0] type2_layer = '0;
  logic weight_valid;
  logic weight_ready = 1'b1;
  logic [255:0] weight_data;
  logic [5:0] weight_context;
  logic [1:0] weight_layer;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  always #0.5086 clk = ~clk;
  always #2.0345 cfg_clk = ~cfg_clk;

  pwg dut (.*);

  // settings
  int core_reset_cycles = 4;
  int cfg_reset_cycles = 2;
  int check_cycles = 300;
  int idle_cycles = 10;

  // checks
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_samples = 0;
  int cfg_samples = 0;
  int errors = 0;

  task automatic report_unknown(input string name, input string value);
    if (errors < 10) begin
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
    errors++;
  endtask

  // Data buses are defined only while their qualifier is high, so they may
  // stay unknown until then. scan_out shows the last flop of each chain, which
  // need not have a reset, and is not checked in functional mode.
  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(snapshot_ready)) report_unknown("snapshot_ready", $sformatf("%b", snapshot_ready));
      if ($isunknown(type2_ready)) report_unknown("type2_ready", $sformatf("%b", type2_ready));
      if ($isunknown(weight_valid)) report_unknown("weight_valid", $sformatf("%b", weight_valid));
      if (weight_valid === 1'b1 && $isunknown({weight_data, weight_context, weight_layer})) begin
        report_unknown("weight data while weight_valid", "x");
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", $sformatf("%b", cfg_ack));
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) report_unknown("cfg_rdata while cfg_ack", $sformatf("%h", cfg_rdata));
    end
  end

  // core reset
  initial begin
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset=%d", cfg_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("core reset %0d clk cycles, register port reset %0d cfg_clk cycles", core_reset_cycles, cfg_reset_cycles);

    repeat (idle_cycles) @(negedge clk);
    if (core_reset_cycles > 0) begin
      rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    core_checking = 1'b1;
  end

  // register port reset, starting with the core reset
  initial begin
    repeat (idle_cycles) @(negedge clk);
    @(negedge cfg_clk);
    if (cfg_reset_cycles > 0) begin
      cfg_rst_n = 1'b0;
      repeat (cfg_reset_cycles) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    cfg_checking = 1'b1;
  end

  // The window covers the post-reset clear of 240 cycles and the register
  // port becoming usable afterwards.
  initial begin
    wait (core_checking && cfg_checking);
    repeat (check_cycles) @(negedge clk);

    $display("samples after reset: %0d on clk, %0d on cfg_clk", core_samples, cfg_samples);
    $display("last values: snapshot_ready=%b type2_ready=%b weight_valid=%b cfg_ack=%b scan_out=%b",
             snapshot_ready, type2_ready, weight_valid, cfg_ack, scan_out);
    $display("unknown bits, not checked: weight_data %0d, weight_context %0d, weight_layer %0d, cfg_rdata %0d, scan_out %0d",
             count_unknown(weight_data), count_unknown(weight_context), count_unknown(weight_layer),
             count_unknown(cfg_rdata), count_unknown(scan_out));
    if (errors == 0 && core_samples > 0 && cfg_samples > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown samples of control outputs", errors);
    end
    $finish;
  end

  function automatic int count_unknown(input logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

endmodule
