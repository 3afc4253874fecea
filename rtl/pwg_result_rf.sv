// The result register file holds the layers of one finished context and sends
// them on the weight port, layer 0 first. It is a shift register of up to four
// 256-bit layers, so weight_data comes straight from flops, and a new context
// is loaded only once the last layer of the previous one has left. Each layer
// keeps its floor bit, which raises the FLOOR event when that layer leaves.
module pwg_result_rf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          load,
  input  logic [5:0]    load_context,
  input  logic [2:0]    load_rank,
  input  logic [3:0]    load_floor,
  input  logic [1023:0] v_all,
  output logic          empty,

  output logic          weight_valid,
  input  logic          weight_ready,
  output logic [255:0]  weight_data,
  output logic [5:0]    weight_context,
  output logic [1:0]    weight_layer,

  output logic          ev_result,
  output logic [3:0]    floor_event
);

  logic [2:0]   remaining;
  logic [3:0]   floored;
  logic [255:0] later [1:3];
  logic         beat;
  logic         data_clk;

  assign beat = weight_valid & weight_ready;
  assign empty = remaining == 3'd0;

  // beat control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      weight_valid <= 1'b0;
      weight_layer <= 2'd0;
      floored <= 4'd0;
      ev_result <= 1'b0;
      floor_event <= 4'd0;
    end else begin
      ev_result <= beat & (remaining == 3'd1);
      floor_event <= {4{beat & floored[0]}} & (4'd1 << weight_layer);
      if (load) begin
        remaining <= load_rank;
        weight_valid <= load_rank != 3'd0;
        weight_layer <= 2'd0;
        floored <= load_floor;
      end else if (beat) begin
        remaining <= remaining - 3'd1;
        weight_valid <= remaining != 3'd1;
        weight_layer <= weight_layer + 2'd1;
        floored <= floored >> 1;
      end
    end
  end

  // layer data
  pwg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | beat),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load) begin
      weight_context <= load_context;
      weight_data <= v_all[255:0];
      later[1] <= v_all[511:256];
      later[2] <= v_all[767:512];
      later[3] <= v_all[1023:768];
    end else begin
      weight_data <= later[1];
      later[1] <= later[2];
      later[2] <= later[3];
    end
  end

endmodule
