// Unit testbench of pwg_result_rf
module pwg_result_rf_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          load = 1'b0;
  logic [5:0]    load_context = '0;
  logic [2:0]    load_rank = '0;
  logic [3:0]    load_floor = '0;
  logic [1023:0] v_all = '0;
  logic          empty;
  logic          weight_valid;
  logic          weight_ready = 1'b0;
  logic [255:0]  weight_data;
  logic [5:0]    weight_context;
  logic [1:0]    weight_layer;
  logic          ev_result;
  logic [3:0]    floor_event;

  pwg_result_rf u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .load           (load),
    .load_context   (load_context),
    .load_rank      (load_rank),
    .load_floor     (load_floor),
    .v_all          (v_all),
    .empty          (empty),
    .weight_valid   (weight_valid),
    .weight_ready   (weight_ready),
    .weight_data    (weight_data),
    .weight_context (weight_context),
    .weight_layer   (weight_layer),
    .ev_result      (ev_result),
    .floor_event    (floor_event)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int contexts = 0;
  int beats = 0;
  int floor_events = 0;
  logic [3:0] floor_expected = '0;

  // A floored layer raises its FLOOR event in the cycle after it leaves, and
  // at no other time.
  task automatic check_floor();
    if (floor_event !== floor_expected) begin
      $display("ERROR floor_event %b, expected %b", floor_event, floor_expected);
      errors++;
    end
    if (floor_event != 4'd0) begin
      floor_events++;
    end
    floor_expected = 4'd0;
  endtask

  task automatic run_context(int context_number, int rank);
    logic [1023:0] layers;
    logic [3:0]    floored;
    int            layer;
    bit            sent_last;
    for (int w = 0; w < 32; w++) begin
      layers[32*w +: 32] = $urandom();
    end
    if (!empty || weight_valid) begin
      $display("ERROR the file is not empty before a load");
      errors++;
    end
    floored = 4'($urandom());
    load = 1'b1;
    load_context = 6'(context_number);
    load_rank = 3'(rank);
    load_floor = floored;
    v_all = layers;
    @(negedge clk);
    check_floor();
    load = 1'b0;
    load_floor = 4'($urandom());
    v_all = {32{$urandom()}};
    layer = 0;
    sent_last = 1'b0;

    // a held first layer raises no event
    repeat ($urandom_range(3) == 0 ? $urandom_range(40) : 0) begin
      if (!weight_valid || weight_layer !== 2'd0) begin
        $display("ERROR layer 0 not held while weight_ready is low");
        errors++;
      end
      @(negedge clk);
      check_floor();
    end

    while (!sent_last) begin
      weight_ready = ($urandom_range(2) != 0);
      if (ev_result) begin
        $display("ERROR ev_result before the last layer left");
        errors++;
      end
      if (empty) begin
        $display("ERROR empty while layer %0d waits", layer);
        errors++;
      end
      if (!weight_valid) begin
        $display("ERROR weight_valid low with layer %0d of %0d left", layer, rank);
        errors++;
        break;
      end
      if (weight_data !== layers[256*layer +: 256] || weight_layer !== 2'(layer) || weight_context !== 6'(context_number)) begin
        $display("ERROR context %0d layer %0d shows layer %0d of context %0d", context_number, layer, weight_layer, weight_context);
        errors++;
      end
      if (weight_ready) begin
        floor_expected = floored[layer] ? 4'(1 << layer) : 4'd0;
        beats++;
        layer++;
        sent_last = (layer == rank);
      end
      @(negedge clk);
      check_floor();
    end
    weight_ready = 1'b0;
    if (!ev_result || weight_valid || !empty) begin
      $display("ERROR after the last layer: ev_result %b weight_valid %b empty %b", ev_result, weight_valid, empty);
      errors++;
    end
    contexts++;
    repeat ($urandom_range(2)) begin
      @(negedge clk);
      check_floor();
      if (ev_result) begin
        $display("ERROR ev_result longer than one cycle");
        errors++;
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (weight_valid || !empty || ev_result || floor_event != 4'd0) begin
      $display("ERROR the file is not empty after reset");
      errors++;
    end
    for (int k = 0; k < 200; k++) begin
      run_context($urandom_range(47), 1 + (k % 4));
    end
    $display("contexts %0d, beats %0d, floor events %0d", contexts, beats, floor_events);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
