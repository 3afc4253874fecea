// QR normalizer: modified Gram-Schmidt of one column of W per start. The
// column is loaded with a power-of-two shift into the working vector u, which
// streams through the projections against q_0 to q_(c-1) from V one element
// per cycle, 11 cycles per projection, so that the dot product of one
// projection runs beside the update of the one before. In pass 4 the stream
// runs through q_0 to q_(c-1) twice. The norm is taken from the last stream.
// The update multiplier then runs the Newton steps of the reciprocal square
// root and the scaling, and q_c is written into V.
module pwg_qr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // column control
  input  logic         start,
  input  logic [1:0]   col,
  input  logic [1:0]   pass,
  output logic         done,
  output logic         floor,

  // W read
  output logic [2:0]   w_row,
  output logic [1:0]   w_col,
  input  logic [35:0]  w_re,
  input  logic [35:0]  w_im,
  input  logic [34:0]  w_mask_col,

  // V read
  output logic [2:0]   v_rd_row,
  output logic [1:0]   v_rd_col,
  input  logic [15:0]  v_rd_re,
  input  logic [15:0]  v_rd_im,

  // V write
  output logic         v_wr_valid,
  output logic [2:0]   v_wr_row,
  output logic [1:0]   v_wr_col,
  output logic [15:0]  v_wr_re,
  output logic [15:0]  v_wr_im,

  input  logic [143:0] diag
);

  localparam int U_WIDTH = 28;
  localparam int Z_WIDTH = 46;
  localparam int LAST_POSITION = 10;

  localparam logic [U_WIDTH-1:0]  RESTART_VALUE = 28'h20_0000;
  localparam logic signed [15:0]  VECTOR_LIMIT = 16'sd32767;

  // Newton step constants: 3 * 2^32 + 2^16 - 1 - a * xq shifted right by 16
  // is 3 * 2^16 - g, and 2^17 - 1 - Y * factor shifted right by 17 is -Y.
  localparam logic [Z_WIDTH-1:0]  FACTOR_BASE = 46'h3_0000_ffff;
  localparam logic [Z_WIDTH-1:0]  NEGATIVE_ROOT_BASE = 46'h1_ffff;

  // Steps of the finish phase, counted from the cycle after the norm. Each
  // loads the operands of the next multiply from the result of the last one.
  localparam logic [4:0] STEP_SEED = 5'd1;
  localparam logic [4:0] STEP_PRODUCT_0 = 5'd3;
  localparam logic [4:0] STEP_SQUARE_1 = 5'd5;
  localparam logic [4:0] STEP_FACTOR_1 = 5'd7;
  localparam logic [4:0] STEP_PRODUCT_1 = 5'd9;
  localparam logic [4:0] STEP_SCALE = 5'd11;

  typedef enum logic [2:0] {
    IDLE,
    PROJECT,
    NORM_WAIT,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] column;
  logic       restart_allowed;
  logic [5:0] load_shift;
  logic [1:0] step;
  logic       second_sweep;
  logic [3:0] position;
  logic       restart_source;
  logic       restarted;
  logic [7:0] used;
  logic [2:0] best_port;
  logic       zero_column;
  logic [4:0] finish_step;

  logic        busy;
  logic        issue;
  logic        sweep_again;
  logic        finishing;
  logic        below_floor;
  logic        scale_issue;
  logic [2:0]  scale_index;
  logic        last_write;
  logic [55:0] norm;

  assign busy = state != IDLE;
  assign issue = state == PROJECT && !position[3];
  // Pass 4 is the pass without restarts, and it sweeps twice
  assign sweep_again = !restart_allowed && !second_sweep && step == column - 2'd1;
  assign finishing = state == FINISH;
  assign below_floor = ~|norm[55:26];
  assign scale_issue = finishing && finish_step >= STEP_SCALE && finish_step < STEP_SCALE + 5'd8;
  assign scale_index = 3'(finish_step - STEP_SCALE);

  // Row 0 of W is read in the start cycle, before column holds col
  assign w_col = busy ? column : col;
  assign v_rd_row = position[2:0];
  assign v_rd_col = step;
  assign v_wr_col = column;

  // Pipeline tags: _a while the operands are in their registers, _b one
  // cycle later, and the scale tags follow the update multiplier.
  logic       dot_a;
  logic       norm_a;
  logic       first_a;
  logic       last_a;
  logic       dot_b;
  logic       norm_b;
  logic       first_b;
  logic       last_b;
  logic       norm_done;
  logic [2:0] scale_valid;
  logic [2:0] scale_row [3];

  // Column shift from the magnitude mask
  logic [5:0] mask_length;

  always_comb begin
    mask_length = '0;
    for (int i = 0; i < 35; i++) begin
      if (w_mask_col[i]) begin
        mask_length = 6'(i + 1);
      end
    end
  end

  // Control

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= '0;
      restart_allowed <= 1'b0;
      load_shift <= '0;
      step <= '0;
      second_sweep <= 1'b0;
      position <= '0;
      restart_source <= 1'b0;
      restarted <= 1'b0;
      used <= '0;
      zero_column <= 1'b0;
      finish_step <= '0;
      w_row <= '0;
      done <= 1'b0;
      floor <= 1'b0;
    end else begin
      done <= 1'b0;
      w_row <= (busy || start) ? w_row + 3'd1 : 3'd0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= PROJECT;
            column <= col;
            restart_allowed <= pass != 2'd3;
            load_shift <= 6'd35 - mask_length;
            step <= '0;
            second_sweep <= 1'b0;
            position <= '0;
            restart_source <= 1'b0;
            restarted <= 1'b0;
            if (col == 2'd0) begin
              used <= '0;
            end
          end
        end

        PROJECT: begin
          if (step == column && position == 4'd7) begin
            state <= NORM_WAIT;
          end else if (position == 4'(LAST_POSITION)) begin
            step <= sweep_again ? 2'd0 : step + 2'd1;
            second_sweep <= second_sweep || sweep_again;
            position <= '0;
          end else begin
            position <= position + 4'd1;
          end
        end

        NORM_WAIT: begin
          if (norm_done) begin
            if (below_floor && restart_allowed && !restarted) begin
              state <= PROJECT;
              step <= '0;
              position <= '0;
              restart_source <= 1'b1;
              restarted <= 1'b1;
              used[best_port] <= 1'b1;
            end else begin
              state <= FINISH;
              zero_column <= below_floor;
              finish_step <= STEP_SEED;
            end
          end
        end

        FINISH: begin
          finish_step <= finish_step + 5'd1;
          if (last_write) begin
            state <= IDLE;
            done <= 1'b1;
            floor <= zero_column;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_a <= 1'b0;
      norm_a <= 1'b0;
      first_a <= 1'b0;
      last_a <= 1'b0;
      dot_b <= 1'b0;
      norm_b <= 1'b0;
      first_b <= 1'b0;
      last_b <= 1'b0;
      norm_done <= 1'b0;
      scale_valid <= '0;
      scale_row <= '{default: '0};
      v_wr_valid <= 1'b0;
      v_wr_row <= '0;
    end else begin
      dot_a <= issue && step != column;
      norm_a <= issue && step == column;
      first_a <= position == 4'd0;
      last_a <= position == 4'd7;
      dot_b <= dot_a;
      norm_b <= norm_a;
      first_b <= first_a;
      last_b <= last_a;
      norm_done <= norm_b && last_b;
      scale_valid <= {scale_valid[1:0], scale_issue};
      scale_row[0] <= scale_index;
      scale_row[1] <= scale_row[0];
      scale_row[2] <= scale_row[1];
      v_wr_valid <= scale_valid[2];
      v_wr_row <= scale_row[2];
    end
  end

  assign last_write = v_wr_valid && v_wr_row == 3'd7;

  // Datapath clock

  // The start cycle is clocked too, because it loads row 0 of W. The start
  // input comes from a register of the sequencer.
  logic data_clk;

  pwg_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Restart port search

  // The ports are scanned in order during the first eight cycles of every
  // column, and only a strictly larger entry replaces the best one, so ties
  // go to the lower port.
  logic [3:0]         scan_count;
  logic               best_found;
  logic               scan_take;
  logic signed [17:0] scan_value;
  logic signed [17:0] best_value;

  assign scan_value = diag[18 * scan_count[2:0] +: 18];
  assign scan_take = busy && !scan_count[3] && !used[scan_count[2:0]] && (!best_found || scan_value > best_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_count <= '0;
      best_port <= '0;
      best_found <= 1'b0;
    end else if (!busy) begin
      scan_count <= '0;
      best_found <= 1'b0;
    end else if (!scan_count[3]) begin
      scan_count <= scan_count + 4'd1;
      if (scan_take) begin
        best_port <= scan_count[2:0];
        best_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (scan_take) begin
      best_value <= scan_value;
    end
  end

  // Column load

  logic signed [35:0] w_value_re;
  logic signed [35:0] w_value_im;

  always_ff @(posedge data_clk) begin
    w_value_re <= w_re;
    w_value_im <= w_im;
  end

  // u = rshift(W, t) and u = W << -t are both (floor(W * 2^(1-t)) + 1) >> 1,
  // taken here as a left shift by 35 - L = 13 - t and a fixed cut at bit 12.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic signed [28:0] rounded_re;
  logic signed [28:0] rounded_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [U_WIDTH-1:0] load_re;
  logic signed [U_WIDTH-1:0] load_im;

  assign shifted_re = 41'(w_value_re) <<< load_shift;
  assign shifted_im = 41'(w_value_im) <<< load_shift;
  assign rounded_re = shifted_re[40:12] + 29'sd1;
  assign rounded_im = shifted_im[40:12] + 29'sd1;
  assign load_re = rounded_re[28:1];
  assign load_im = rounded_im[28:1];

  // Working vector stream

  logic [U_WIDTH-1:0] u_store_re [8];
  logic [U_WIDTH-1:0] u_store_im [8];
  logic [U_WIDTH-1:0] u_op_re;
  logic [U_WIDTH-1:0] u_op_im;
  logic [U_WIDTH-1:0] u_old_re;
  logic [U_WIDTH-1:0] u_old_im;
  logic [U_WIDTH-1:0] stream_re;
  logic [U_WIDTH-1:0] stream_im;
  logic [2:0]         old_index;

  // Each use of the multiplier result takes its own slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [Z_WIDTH-1:0] z_re;
  logic [Z_WIDTH-1:0] z_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (step != 2'd0 || second_sweep) begin
      stream_re = z_re[42:15];
      stream_im = z_im[42:15];
    end else if (restart_source) begin
      stream_re = (position[2:0] == best_port) ? RESTART_VALUE : '0;
      stream_im = '0;
    end else begin
      stream_re = load_re;
      stream_im = load_im;
    end
  end

  // The update of element k runs one cycle after position k - 1 of the next
  // projection, or after position 10 for k = 0.
  assign old_index = (position == 4'(LAST_POSITION)) ? 3'd0 : position[2:0] + 3'd1;

  always_ff @(posedge data_clk) begin
    u_op_re <= stream_re;
    u_op_im <= stream_im;
    u_old_re <= u_store_re[old_index];
    u_old_im <= u_store_im[old_index];
    if (issue) begin
      u_store_re[position[2:0]] <= stream_re;
      u_store_im[position[2:0]] <= stream_im;
    end
  end

  // V column d, and its delay to the update
  logic [15:0] q_op_re;
  logic [15:0] q_op_im;
  logic [15:0] q_delay_re [8];
  logic [15:0] q_delay_im [8];

  always_ff @(posedge data_clk) begin
    q_op_re <= v_rd_re;
    q_op_im <= v_rd_im;
    q_delay_re[0] <= q_op_re;
    q_delay_im[0] <= q_op_im;
    for (int k = 1; k < 8; k++) begin
      q_delay_re[k] <= q_delay_re[k - 1];
      q_delay_im[k] <= q_delay_im[k - 1];
    end
  end

  // Dot product

  logic [U_WIDTH-1:0] rho_re;
  logic [U_WIDTH-1:0] rho_im;

  pwg_qr_dot u_dot (
    .clk    (data_clk),
    .valid  (dot_a),
    .first  (first_a),
    .u_re   (u_op_re),
    .u_im   (u_op_im),
    .q_re   (q_op_re),
    .q_im   (q_op_im),
    .rho_re (rho_re),
    .rho_im (rho_im)
  );

  // Norm

  pwg_qr_norm u_norm (
    .clk   (data_clk),
    .valid (norm_b),
    .first (first_b),
    .u_re  (u_op_re),
    .u_im  (u_op_im),
    .norm  (norm)
  );

  // Exponent and mantissa of n2

  logic [5:0]        norm_length;
  logic signed [6:0] length_offset;
  logic signed [5:0] exponent;
  logic [4:0]        mantissa_shift;
  logic [16:0]       seed;
  logic [15:0]       seed_square;
  logic [17:0]       mantissa_quarter;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [59:0]       norm_aligned;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    norm_length = '0;
    for (int i = 0; i < 56; i++) begin
      if (norm[i]) begin
        norm_length = 6'(i + 1);
      end
    end
  end

  assign length_offset = 7'(norm_length) - 7'sd31;

  always_ff @(posedge data_clk) begin
    if (norm_done) begin
      exponent <= 6'(length_offset >>> 1);
    end
  end

  // Only exponents from -2 to 12 belong to a norm above the floor. Lower
  // ones are clamped, because such a column is written as zero anyway.
  assign mantissa_shift = (exponent < -6'sd2) ? 5'd0 : 5'(2 * exponent + 6'sd4);
  assign norm_aligned = {norm, 4'b0000} >> mantissa_shift;

  pwg_qr_seed_table u_seed (
    .index       (norm_aligned[31:26]),
    .root        (seed),
    .root_square (seed_square)
  );

  // Update multiplier operands

  // Outside the finish phase, a holds rho and b is the last stage of the q
  // delay. In the finish phase they carry the Newton steps, a negated product
  // in the real parts or a positive one in the imaginary parts, and then u_k
  // times -Y. The Newton operands stay below 2^16 except xq and 3 * 2^16 - g,
  // which go to a; tests/unit/pwg_qr_cases.py checks this for every mantissa.
  logic [U_WIDTH-1:0] multiplier_a_re;
  logic [U_WIDTH-1:0] multiplier_a_im;
  logic [17:0]        multiplier_b_re;
  logic [17:0]        multiplier_b_im;
  logic [Z_WIDTH-1:0] base_constant;
  logic [16:0]        root;
  logic [3:0]         scale_offset;

  assign scale_offset = (exponent < -6'sd2) ? 4'd0 : 4'(exponent + 6'sd2);

  always_ff @(posedge data_clk) begin
    if (!finishing) begin
      multiplier_b_re <= 18'(signed'(q_delay_re[7]));
      multiplier_b_im <= 18'(signed'(q_delay_im[7]));
      if (dot_b && last_b) begin
        multiplier_a_re <= rho_re;
        multiplier_a_im <= rho_im;
      end
    end else begin
      case (finish_step)
        STEP_SEED: begin
          mantissa_quarter <= norm_aligned[31:14];
          root <= seed;
          multiplier_a_re <= 28'(norm_aligned[31:14]);
          multiplier_a_im <= '0;
          multiplier_b_re <= 18'(seed_square);
          multiplier_b_im <= '0;
          base_constant <= FACTOR_BASE;
        end
        STEP_PRODUCT_0: begin
          multiplier_a_re <= '0;
          multiplier_a_im <= 28'(z_re[33:16]);
          multiplier_b_re <= '0;
          multiplier_b_im <= 18'(root);
          base_constant <= '0;
        end
        STEP_SQUARE_1: begin
          root <= z_re[33:17];
          multiplier_a_re <= '0;
          multiplier_a_im <= 28'(z_re[33:17]);
          multiplier_b_re <= '0;
          multiplier_b_im <= 18'(z_re[33:17]);
          base_constant <= '0;
        end
        STEP_FACTOR_1: begin
          multiplier_a_re <= 28'(mantissa_quarter);
          multiplier_a_im <= '0;
          multiplier_b_re <= z_re[33:16];
          multiplier_b_im <= '0;
          base_constant <= FACTOR_BASE;
        end
        STEP_PRODUCT_1: begin
          multiplier_a_re <= 28'(z_re[33:16]);
          multiplier_a_im <= '0;
          multiplier_b_re <= 18'(root);
          multiplier_b_im <= '0;
          base_constant <= NEGATIVE_ROOT_BASE;
        end
        default: begin
        end
      endcase
      if (finish_step == STEP_SCALE) begin
        multiplier_b_re <= z_re[34:17];
        multiplier_b_im <= '0;
        base_constant <= Z_WIDTH'(1) << (5'd13 + 5'(scale_offset));
      end
      if (scale_issue) begin
        multiplier_a_re <= u_store_re[scale_index];
        multiplier_a_im <= u_store_im[scale_index];
      end
    end
  end

  // Update multiplier

  logic [Z_WIDTH-1:0] base_re;
  logic [Z_WIDTH-1:0] base_im;

  // u - rshift(q * rho, 15) = floor((u * 2^15 + 2^14 - 1 - q * rho) / 2^15)
  assign base_re = finishing ? base_constant : Z_WIDTH'({u_old_re, 15'h3fff});
  assign base_im = finishing ? base_constant : Z_WIDTH'({u_old_im, 15'h3fff});

  pwg_qr_multiplier u_multiplier (
    .clk     (data_clk),
    .a_re    (multiplier_a_re),
    .a_im    (multiplier_a_im),
    .b_re    (multiplier_b_re),
    .b_im    (multiplier_b_im),
    .base_re (base_re),
    .base_im (base_im),
    .z_re    (z_re),
    .z_im    (z_im)
  );

  // Scaling, rshift(u * Y, 16 + e), and V write

  // The rounding term is already in z, so bits 13 to 0 are never needed
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_ff @(posedge data_clk) begin
    product_re <= z_re[Z_WIDTH-1:14];
    product_im <= z_im[Z_WIDTH-1:14];
  end

  function automatic logic [15:0] scaled_vector(logic signed [31:0] product, logic [3:0] offset);
    logic signed [31:0] value;
    value = product >>> offset;
    if (value > 32'(VECTOR_LIMIT)) begin
      return VECTOR_LIMIT;
    end
    if (value < -32'(VECTOR_LIMIT)) begin
      return -VECTOR_LIMIT;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge data_clk) begin
    v_wr_re <= zero_column ? '0 : scaled_vector(product_re, scale_offset);
    v_wr_im <= zero_column ? '0 : scaled_vector(product_im, scale_offset);
  end

endmodule
