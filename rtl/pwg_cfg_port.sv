// Register port front end on cfg_clk. It takes a four-phase request from the
// fabric, holds its address and data in registers and raises the request level
// to the core. When the synchronized acknowledge comes back, it loads the read
// data held by the core, raises cfg_ack and drops the request level. A write
// that the core answers with a nonzero word was not taken, so the level is
// dropped and raised again once the acknowledge has fallen.
module pwg_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // fabric side
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // handshake with the core
  output logic        xfer_req,
  output logic        hold_we,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] resp_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETRY,
    DONE
  } state_t;

  state_t state;

  // reset pin register
  logic cfg_rst_n_q;

  always_ff @(posedge cfg_clk) begin
    cfg_rst_n_q <= cfg_rst_n;
  end

  // acknowledge level
  logic acknowledge;

  pwg_synchronizer #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n_q),
    .d     (xfer_ack),
    .q     (acknowledge)
  );

  // The synchronizer shows zero for two edges after reset, while the core may
  // still hold its acknowledge high for an abandoned request. A new request is
  // accepted only once the synchronizer carries the real level.
  logic [1:0] ack_settled;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_q) begin
      ack_settled <= 2'b00;
    end else begin
      ack_settled <= {ack_settled[0], 1'b1};
    end
  end

  // held request
  logic hold_clk;

  pwg_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= cfg_we;
    hold_addr  <= cfg_addr;
    hold_wdata <= cfg_wdata;
  end

  // handshake
  logic accept;
  logic retry;

  assign accept = cfg_req && !acknowledge && ack_settled[1];
  assign retry  = hold_we && (resp_data != 32'd0);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_q) begin
      state     <= IDLE;
      xfer_req  <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept) begin
            state    <= WAIT;
            xfer_req <= 1'b1;
          end
        end

        WAIT: begin
          if (acknowledge && retry) begin
            state    <= RETRY;
            xfer_req <= 1'b0;
          end else if (acknowledge) begin
            state     <= DONE;
            xfer_req  <= 1'b0;
            cfg_ack   <= 1'b1;
            cfg_rdata <= resp_data;
          end
        end

        // Only a request that the fabric still holds goes again, so a level
        // left over from the power-up state is never executed.
        RETRY: begin
          if (!acknowledge && cfg_req) begin
            state    <= WAIT;
            xfer_req <= 1'b1;
          end else if (!acknowledge) begin
            state <= IDLE;
          end
        end

        DONE: begin
          if (!cfg_req && !acknowledge) begin
            state   <= IDLE;
            cfg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
