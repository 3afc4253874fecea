`timescale 1ns/1ps

// Port protocol checks of pwg, on both clocks
module pwg_tb_protocol
  import pwg_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         snapshot_valid,
  input  logic         snapshot_ready,
  input  logic [255:0] snapshot_data,
  input  logic [5:0]   snapshot_context,

  input  logic         type2_valid,
  input  logic         type2_ready,
  input  logic [255:0] type2_data,
  input  logic [5:0]   type2_context,
  input  logic [1:0]   type2_layer,

  input  logic         weight_valid,
  input  logic         weight_ready,
  input  logic [255:0] weight_data,
  input  logic [5:0]   weight_context,
  input  logic [1:0]   weight_layer,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata,

  output int           failures,
  output bit           core_quiet
);

  localparam int REPORT_LIMIT = 20;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("ERROR protocol at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    failures = 0;
    core_quiet = 1'b1;
  end

  // core reset and post-reset clear
  // The domain is in reset at an edge when rst_n was low at the edge before,
  // because the pin is registered once. The clear then takes 240 more edges.
  bit          reset_registered = 1'b0;
  bit          inputs_quiet = 1'b1;
  int unsigned clear_remaining = CLEAR_CYCLES;

  // Outputs are judged from the second edge of the first reset, once it has acted.
  int core_power_up = 0;
  int config_power_up = 0;

  bit           snapshot_waiting = 1'b0;
  bit           type2_waiting = 1'b0;
  bit           weight_waiting = 1'b0;
  logic [261:0] snapshot_held = '0;
  logic [263:0] type2_held = '0;
  logic [263:0] weight_held = '0;

  always @(posedge clk) begin
    inputs_quiet = core_quiet;
    core_quiet = !reset_registered || clear_remaining != 0;
    inputs_quiet = inputs_quiet && core_quiet;

    // no transfer in reset or clear
    // The input ports may still accept at the edge where the reset acts, the
    // second that samples rst_n low, and that input is cleared.
    if (inputs_quiet && core_power_up == 2) begin
      assert (!(snapshot_valid && snapshot_ready)) else fail("snapshot accepted in reset or post-reset clear");
      assert (!(type2_valid && type2_ready)) else fail("Type II vector accepted in reset or post-reset clear");
    end
    if (core_quiet && core_power_up == 2) begin
      assert (!weight_valid) else fail("weight_valid high in reset or post-reset clear");
    end

    // valid held with stable data until ready
    if (!core_quiet && snapshot_waiting) begin
      assert (snapshot_valid && {snapshot_context, snapshot_data} == snapshot_held)
        else fail("snapshot input changed before it was accepted");
    end
    if (!core_quiet && type2_waiting) begin
      assert (type2_valid && {type2_layer, type2_context, type2_data} == type2_held)
        else fail("Type II input changed before it was accepted");
    end
    if (!core_quiet && weight_waiting) begin
      assert (weight_valid && {weight_layer, weight_context, weight_data} == weight_held)
        else fail($sformatf("weight output changed before it was taken (context %0d layer %0d)",
                            weight_held[261:256], weight_held[263:262]));
    end
    snapshot_waiting = snapshot_valid && !snapshot_ready;
    type2_waiting = type2_valid && !type2_ready;
    weight_waiting = weight_valid && !weight_ready;
    snapshot_held = {snapshot_context, snapshot_data};
    type2_held = {type2_layer, type2_context, type2_data};
    weight_held = {weight_layer, weight_context, weight_data};

    if (!reset_registered) begin
      clear_remaining = CLEAR_CYCLES;
    end else if (clear_remaining != 0) begin
      clear_remaining--;
    end
    reset_registered = rst_n;
    if (core_power_up < 2 && !rst_n) begin
      core_power_up++;
    end
  end

  // four-phase register handshake
  bit          config_reset_registered = 1'b0;
  int          config_reset_edges = 0;
  logic        request_before = 1'b0;
  logic        acknowledge_before = 1'b0;
  logic [31:0] read_data_before = '0;
  logic [44:0] request_held = '0;
  bit          acknowledged = 1'b0;
  bit          request_in_quiet = 1'b0;

  always @(posedge cfg_clk) begin
    // cfg_ack shows the edge before the reset reached its flop one cycle longer
    if (!config_reset_registered && config_reset_edges != 0 && config_power_up == 2) begin
      assert (!cfg_ack) else fail("cfg_ack high while the register port is in reset");
    end

    // the fabric drops its request with the reset
    if (!config_reset_registered || !cfg_rst_n) begin
      acknowledged = 1'b0;
    end else begin
      // A request that the port first samples after rst_n fell cannot have
      // reached the core before its reset, so it waits for the clear.
      if (cfg_req && !request_before) begin
        acknowledged = 1'b0;
        request_in_quiet = core_quiet || !rst_n;
      end

      // the fabric may drop its request on the falling edge after cfg_ack rose
      if (cfg_ack && !acknowledge_before) begin
        assert (request_before) else fail("cfg_ack rose without a request");
        assert (!acknowledged) else fail("cfg_ack rose twice for one request");
        assert (!(cfg_we && cfg_rdata != 0)) else fail($sformatf("write to 0x%03h acknowledged with read data 0x%08h", cfg_addr, cfg_rdata));
        assert (!(request_in_quiet && (core_quiet || !rst_n)))
          else fail($sformatf("request to 0x%03h raised in core reset or clear was acknowledged before the clear ended", cfg_addr));
        acknowledged = 1'b1;
      end

      if (!cfg_ack && acknowledge_before) begin
        assert (!request_before) else fail("cfg_ack fell while cfg_req was high");
      end

      if (cfg_ack && acknowledge_before) begin
        assert (cfg_rdata == read_data_before) else fail("cfg_rdata changed while cfg_ack was high");
      end

      if (request_before && !acknowledged && !acknowledge_before) begin
        assert (cfg_req && {cfg_we, cfg_addr, cfg_wdata} == request_held) else fail("request changed before it was acknowledged");
      end

      if (cfg_req && !request_before) begin
        assert (!cfg_ack) else fail("request raised while cfg_ack was high");
      end
    end
    request_before = cfg_req;
    acknowledge_before = cfg_ack;
    read_data_before = cfg_rdata;
    request_held = {cfg_we, cfg_addr, cfg_wdata};
    config_reset_edges = config_reset_registered ? 0 : config_reset_edges + 1;
    config_reset_registered = cfg_rst_n;
    if (config_power_up < 2 && !cfg_rst_n) begin
      config_power_up++;
    end
  end

endmodule
