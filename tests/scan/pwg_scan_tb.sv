`timescale 1ns/1ps

// Scan shift through every chain of a pwg gate-level netlist
module pwg_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b1;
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

  // both clocks shift at 100 MHz
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  pwg dut (.*);

  // chain lengths and polarity from the chain file
  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_length [CHAINS];
  int shifts = 0;

  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  // Each chain gets its own pseudo-random bit string, so a short, long or
  // crossed chain cannot return a matching string.
  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'h9e3779b9 * (chain + 1);
    for (int i = 0; i < pattern_length[chain]; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][i] = state[0];
    end
  endtask

  // shifts after which scan_out first carries the pattern, or -1
  function automatic int find_delay(input int chain, input bit polarity);
    for (int delay = 0; delay + pattern_length[chain] <= shifts; delay++) begin
      bit matched;
      matched = 1;
      for (int i = 0; i < pattern_length[chain] && matched; i++) begin
        if (observed[chain][delay + i] !== (pattern[chain][i] ^ polarity)) begin
          matched = 0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failed = 0;

  initial begin
    string name;
    int value;

    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      invert[k] = length[k] % 2 == 1;
      pattern_length[k] = length[k] + 64;
      if (length[k] + pattern_length[k] > shifts) begin
        shifts = length[k] + pattern_length[k];
      end
      make_pattern(k);
    end
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts exceed the testbench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end

    // Shift. scan_out is sampled before each new bit goes in, so sample n
    // shows the bit that was driven n - length shifts earlier.
    for (int n = 0; n < shifts; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = scan_out[k];
        scan_in[k] = n < pattern_length[k] ? pattern[k][n] : 1'b0;
      end
    end

    // Compare
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first;
      int delay;
      string note;
      string polarity;
      wrong = 0;
      first = -1;
      polarity = invert[k] ? "inverting" : "not inverting";
      for (int i = 0; i < pattern_length[k]; i++) begin
        if (observed[k][length[k] + i] !== (pattern[k][i] ^ invert[k])) begin
          wrong++;
          if (first < 0) first = i;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits back after %0d shifts",
                 k, length[k], polarity, pattern_length[k], length[k]);
      end else begin
        failed++;
        note = "pattern never seen";
        delay = find_delay(k, !invert[k]);
        if (delay >= 0) note = $sformatf("pattern seen with the other polarity after %0d shifts", delay);
        delay = find_delay(k, invert[k]);
        if (delay >= 0) note = $sformatf("pattern seen after %0d shifts", delay);
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at shift %0d (got %b), %s",
                 k, length[k], polarity, wrong, pattern_length[k],
                 length[k] + first, observed[k][length[k] + first], note);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
