// Covariance updater. A job walks the 36 stored entries of one context in a
// fixed order, one entry per cycle: it requests the home word at position t and
// writes the result to the home word, the shadow slot or both at t + 5. The
// product x_i conj(x_j) runs through a three-stage multiplier beside the SRAM
// read, so it meets the read data three cycles after the request, and the
// update itself takes two more stages.
module pwg_updater (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   ctrl_k,
  input  logic [3:0]   ctrl_m,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_kind,
  input  logic [5:0]   job_context,
  input  logic [255:0] job_data,
  input  logic         job_trigger,
  input  logic [1:0]   job_slot,
  input  logic [2:0]   job_rank,

  output logic         upd_rd_valid,
  output logic [2:0]   upd_rd_bank,
  output logic [7:0]   upd_rd_addr,
  input  logic [63:0]  upd_rd_data,

  output logic         upd_wr_valid,
  output logic [2:0]   upd_wr_bank,
  output logic [7:0]   upd_wr_addr,
  output logic [63:0]  upd_wr_data,

  output logic         upd_sh_valid,
  output logic [2:0]   upd_sh_bank,
  output logic [7:0]   upd_sh_addr,
  output logic [63:0]  upd_sh_data,

  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output logic [5:0]   fill_context,
  output logic [2:0]   fill_rank,
  output logic [3:0]   fill_shift,

  output logic         busy
);

  localparam logic [1:0] KIND_SNAPSHOT = 2'd0;
  localparam logic [1:0] KIND_TYPE2    = 2'd1;
  localparam logic [1:0] KIND_COPY     = 2'd2;
  localparam logic [1:0] KIND_CLEAR    = 2'd3;

  localparam logic [5:0] LAST_POSITION = 6'd35;
  localparam logic [7:0] SHADOW_BASE   = 8'd240;

  // Entry order, with each entry's row and column
  typedef struct packed {
    logic [5:0] number;
    logic [2:0] row;
    logic [2:0] column;
  } entry_t;

  function automatic entry_t entry_at(input logic [5:0] position);
    case (position)
      6'd0:  entry_at = {6'd0,  3'd0, 3'd0};
      6'd1:  entry_at = {6'd4,  3'd0, 3'd4};
      6'd2:  entry_at = {6'd8,  3'd1, 3'd1};
      6'd3:  entry_at = {6'd12, 3'd1, 3'd5};
      6'd4:  entry_at = {6'd16, 3'd2, 3'd3};
      6'd5:  entry_at = {6'd1,  3'd0, 3'd1};
      6'd6:  entry_at = {6'd5,  3'd0, 3'd5};
      6'd7:  entry_at = {6'd9,  3'd1, 3'd2};
      6'd8:  entry_at = {6'd13, 3'd1, 3'd6};
      6'd9:  entry_at = {6'd17, 3'd2, 3'd4};
      6'd10: entry_at = {6'd20, 3'd2, 3'd7};
      6'd11: entry_at = {6'd24, 3'd3, 3'd6};
      6'd12: entry_at = {6'd28, 3'd4, 3'd6};
      6'd13: entry_at = {6'd32, 3'd5, 3'd7};
      6'd14: entry_at = {6'd2,  3'd0, 3'd2};
      6'd15: entry_at = {6'd21, 3'd3, 3'd3};
      6'd16: entry_at = {6'd25, 3'd3, 3'd7};
      6'd17: entry_at = {6'd29, 3'd4, 3'd7};
      6'd18: entry_at = {6'd33, 3'd6, 3'd6};
      6'd19: entry_at = {6'd3,  3'd0, 3'd3};
      6'd20: entry_at = {6'd6,  3'd0, 3'd6};
      6'd21: entry_at = {6'd10, 3'd1, 3'd3};
      6'd22: entry_at = {6'd7,  3'd0, 3'd7};
      6'd23: entry_at = {6'd11, 3'd1, 3'd4};
      6'd24: entry_at = {6'd14, 3'd1, 3'd7};
      6'd25: entry_at = {6'd15, 3'd2, 3'd2};
      6'd26: entry_at = {6'd19, 3'd2, 3'd6};
      6'd27: entry_at = {6'd18, 3'd2, 3'd5};
      6'd28: entry_at = {6'd22, 3'd3, 3'd4};
      6'd29: entry_at = {6'd23, 3'd3, 3'd5};
      6'd30: entry_at = {6'd26, 3'd4, 3'd4};
      6'd31: entry_at = {6'd30, 3'd5, 3'd5};
      6'd32: entry_at = {6'd27, 3'd4, 3'd5};
      6'd33: entry_at = {6'd31, 3'd5, 3'd6};
      6'd34: entry_at = {6'd34, 3'd6, 3'd7};
      6'd35: entry_at = {6'd35, 3'd7, 3'd7};
      default: entry_at = {6'd35, 3'd7, 3'd7};
    endcase
  endfunction

  // Job acceptance
  logic         sel_active;
  logic [5:0]   sel_position;
  logic         sel_last;
  logic         accept;

  assign sel_last  = sel_position == LAST_POSITION;
  assign job_ready = !sel_active || sel_last;
  assign accept    = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_active   <= 1'b0;
      sel_position <= 6'd0;
    end else if (accept) begin
      sel_active   <= 1'b1;
      sel_position <= 6'd0;
    end else if (sel_active) begin
      sel_active   <= !sel_last;
      sel_position <= sel_last ? 6'd0 : sel_position + 6'd1;
    end
  end

  // Job registers
  logic         job_clk;
  logic [255:0] active_data;
  logic [1:0]   active_kind;
  logic         active_trigger;
  logic [3:0]   active_shift;
  logic [7:0]   active_home_base;
  logic [7:0]   active_shadow_base;
  logic [5:0]   active_context;
  logic [1:0]   active_slot;
  logic [2:0]   active_rank;

  pwg_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    active_data        <= job_data;
    active_kind        <= job_kind;
    active_trigger     <= job_trigger;
    active_shift       <= (job_kind == KIND_TYPE2) ? ctrl_m : ctrl_k;
    active_home_base   <= {job_context, 2'b00} + {2'b00, job_context};
    active_shadow_base <= SHADOW_BASE + {4'd0, job_slot, 2'b00} + {6'd0, job_slot};
    active_context     <= job_context;
    active_slot        <= job_slot;
    active_rank        <= job_rank;
  end

  // Entry selection
  entry_t       sel;
  logic [5:0]   sel_entry;
  logic [2:0]   sel_row;
  logic [2:0]   sel_column;
  logic [31:0]  sel_x_row;
  logic [31:0]  sel_x_column;
  logic         sel_home_write;
  logic         sel_shadow_write;

  assign sel              = entry_at(sel_position);
  assign sel_entry        = sel.number;
  assign sel_row          = sel.row;
  assign sel_column       = sel.column;
  assign sel_x_row        = active_data[32 * sel_row +: 32];
  assign sel_x_column     = active_data[32 * sel_column +: 32];
  assign sel_home_write   = active_kind != KIND_COPY;
  assign sel_shadow_write = (active_kind == KIND_COPY) || (active_trigger && (active_kind != KIND_CLEAR));

  // Pipeline valid bits
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic fill_pending;

  logic s4_home_write;
  logic s4_shadow_write;
  logic s5_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      s4_valid     <= 1'b0;
      upd_rd_valid <= 1'b0;
      upd_wr_valid <= 1'b0;
      upd_sh_valid <= 1'b0;
      fill_pending <= 1'b0;
      fill_valid   <= 1'b0;
    end else begin
      s0_valid     <= sel_active;
      s1_valid     <= s0_valid;
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      s4_valid     <= s3_valid;
      upd_rd_valid <= sel_active && (active_kind != KIND_CLEAR);
      upd_wr_valid <= s4_valid && s4_home_write;
      upd_sh_valid <= s4_valid && s4_shadow_write;
      fill_pending <= upd_sh_valid && s5_last;
      fill_valid   <= fill_pending;
    end
  end

  assign busy = sel_active || s0_valid || s1_valid || s2_valid || s3_valid || s4_valid
             || upd_wr_valid || upd_sh_valid || fill_pending || fill_valid;

  // Pipeline data
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = sel_active || s0_valid || s1_valid || s2_valid || s3_valid || s4_valid
                    || upd_sh_valid || fill_pending;

  pwg_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  typedef struct packed {
    logic       home_write;
    logic       shadow_write;
    logic [2:0] bank;
    logic [7:0] home_addr;
    logic [7:0] shadow_addr;
    logic       diagonal;
    logic       first;
    logic       last;
  } write_info_t;

  typedef struct packed {
    logic use_product;
    logic subtract_old;
    logic keep_old;
  } update_mode_t;

  write_info_t  s0_info;
  write_info_t  s1_info;
  write_info_t  s2_info;
  write_info_t  s3_info;
  write_info_t  s4_info;
  update_mode_t s0_mode;
  update_mode_t s1_mode;
  update_mode_t s2_mode;
  update_mode_t s3_mode;
  logic [3:0]   s0_shift;
  logic [3:0]   s1_shift;
  logic [3:0]   s2_shift;
  logic [3:0]   s3_shift;
  logic [3:0]   s4_shift;

  assign s4_home_write   = s4_info.home_write;
  assign s4_shadow_write = s4_info.shadow_write;

  // Stage 0: read request and operands
  logic [15:0] s0_a_re;
  logic [15:0] s0_a_im;
  logic [15:0] s0_b_re;
  logic [15:0] s0_b_im;

  always_ff @(posedge pipe_clk) begin
    upd_rd_bank          <= sel_entry[2:0];
    upd_rd_addr          <= active_home_base + {5'd0, sel_entry[5:3]};
    s0_a_re              <= sel_x_row[15:0];
    s0_a_im              <= sel_x_row[31:16];
    s0_b_re              <= sel_x_column[15:0];
    s0_b_im              <= sel_x_column[31:16];
    s0_mode.use_product  <= (active_kind == KIND_SNAPSHOT) || (active_kind == KIND_TYPE2);
    s0_mode.subtract_old <= active_kind == KIND_SNAPSHOT;
    s0_mode.keep_old     <= active_kind != KIND_CLEAR;
    s0_shift             <= active_shift;
    s0_info.home_write   <= sel_home_write;
    s0_info.shadow_write <= sel_shadow_write;
    s0_info.bank         <= sel_entry[2:0];
    s0_info.home_addr    <= active_home_base + {5'd0, sel_entry[5:3]};
    s0_info.shadow_addr  <= active_shadow_base + {5'd0, sel_entry[5:3]};
    s0_info.diagonal     <= sel_row == sel_column;
    s0_info.first        <= sel_position == 6'd0;
    s0_info.last         <= sel_last;
  end

  // Stage 1: byte products
  // Each 16x16 product is split into four 8x8 products so that no stage holds
  // a whole multiplier. The low bytes are unsigned, the high bytes signed.
  typedef struct packed {
    logic [15:0] high_high;
    logic [15:0] high_low;
    logic [15:0] low_high;
    logic [15:0] low_low;
  } byte_products_t;

  function automatic byte_products_t byte_products(input logic [15:0] a, input logic [15:0] b);
    byte_products.high_high = 16'($signed(a[15:8])) * 16'($signed(b[15:8]));
    byte_products.high_low  = 16'($signed(a[15:8])) * {8'd0, b[7:0]};
    byte_products.low_high  = {8'd0, a[7:0]} * 16'($signed(b[15:8]));
    byte_products.low_low   = {8'd0, a[7:0]} * {8'd0, b[7:0]};
  endfunction

  function automatic logic [31:0] combine(input byte_products_t p);
    return {p.high_high, 16'd0}
         + {{8{p.high_low[15]}}, p.high_low, 8'd0}
         + {{8{p.low_high[15]}}, p.low_high, 8'd0}
         + {16'd0, p.low_low};
  endfunction

  byte_products_t s1_rr;
  byte_products_t s1_ii;
  byte_products_t s1_ir;
  byte_products_t s1_ri;

  always_ff @(posedge pipe_clk) begin
    s1_rr    <= byte_products(s0_a_re, s0_b_re);
    s1_ii    <= byte_products(s0_a_im, s0_b_im);
    s1_ir    <= byte_products(s0_a_im, s0_b_re);
    s1_ri    <= byte_products(s0_a_re, s0_b_im);
    s1_mode  <= s0_mode;
    s1_shift <= s0_shift;
    s1_info  <= s0_info;
  end

  // Stage 2: full products
  logic signed [31:0] s2_rr;
  logic signed [31:0] s2_ii;
  logic signed [31:0] s2_ir;
  logic signed [31:0] s2_ri;

  always_ff @(posedge pipe_clk) begin
    s2_rr    <= combine(s1_rr);
    s2_ii    <= combine(s1_ii);
    s2_ir    <= combine(s1_ir);
    s2_ri    <= combine(s1_ri);
    s2_mode  <= s1_mode;
    s2_shift <= s1_shift;
    s2_info  <= s1_info;
  end

  // Stage 3: outer product x_i conj(x_j)
  logic signed [32:0] s3_product_re;
  logic signed [32:0] s3_product_im;

  always_ff @(posedge pipe_clk) begin
    s3_product_re <= 33'(s2_rr) + 33'(s2_ii);
    s3_product_im <= 33'(s2_ir) - 33'(s2_ri);
    s3_mode       <= s2_mode;
    s3_shift      <= s2_shift;
    s3_info       <= s2_info;
  end

  // Stage 4: difference against the read data
  logic signed [31:0] s3_old_re;
  logic signed [31:0] s3_old_im;
  logic signed [33:0] s3_minuend_re;
  logic signed [33:0] s3_minuend_im;
  logic signed [33:0] s3_subtrahend_re;
  logic signed [33:0] s3_subtrahend_im;

  logic signed [31:0] s4_old_re;
  logic signed [31:0] s4_old_im;
  logic signed [33:0] s4_diff_re;
  logic signed [33:0] s4_diff_im;

  // a clear job reads nothing, so the bus is masked rather than trusted
  assign s3_old_re        = s3_mode.keep_old ? upd_rd_data[31:0] : 32'sd0;
  assign s3_old_im        = s3_mode.keep_old ? upd_rd_data[63:32] : 32'sd0;
  assign s3_minuend_re    = s3_mode.use_product ? 34'(s3_product_re) : 34'sd0;
  assign s3_minuend_im    = s3_mode.use_product ? 34'(s3_product_im) : 34'sd0;
  assign s3_subtrahend_re = s3_mode.subtract_old ? 34'(s3_old_re) : 34'sd0;
  assign s3_subtrahend_im = s3_mode.subtract_old ? 34'(s3_old_im) : 34'sd0;

  always_ff @(posedge pipe_clk) begin
    s4_old_re  <= s3_old_re;
    s4_old_im  <= s3_old_im;
    s4_diff_re <= s3_minuend_re - s3_subtrahend_re;
    s4_diff_im <= s3_minuend_im - s3_subtrahend_im;
    s4_shift   <= s3_shift;
    s4_info    <= s3_info;
  end

  // Stage 5: rounding shift, sum and saturation
  function automatic logic [31:0] saturate(input logic signed [34:0] value);
    if (value[34:31] == 4'b0000 || value[34:31] == 4'b1111) begin
      return value[31:0];
    end else if (value[34]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7FFF_FFFF;
    end
  endfunction

  function automatic logic signed [34:0] add_shifted(input logic signed [31:0] old,
                                                     input logic signed [33:0] diff,
                                                     input logic [3:0]         shift);
    logic signed [33:0] shifted;
    logic        [34:0] below;
    shifted = diff >>> shift;

    // bit shift - 1 of the difference rounds half up, none for a shift of zero
    below   = {diff, 1'b0};
    return 35'(old) + 35'(shifted) + {34'd0, below[6'(shift)]};
  endfunction

  logic [63:0] s5_data;
  logic        s5_diagonal;
  logic        s5_first;

  always_ff @(posedge pipe_clk) begin
    s5_data[31:0]      <= saturate(add_shifted(s4_old_re, s4_diff_re, s4_shift));
    s5_data[63:32]     <= saturate(add_shifted(s4_old_im, s4_diff_im, s4_shift));
    upd_wr_bank        <= s4_info.bank;
    upd_wr_addr        <= s4_info.home_addr;
    upd_sh_bank        <= {~s4_info.bank[2], s4_info.bank[1:0]};
    upd_sh_addr        <= s4_info.shadow_addr;
    s5_diagonal        <= s4_info.diagonal;
    s5_first           <= s4_info.first;
    s5_last            <= s4_info.last;
  end

  assign upd_wr_data = s5_data;
  assign upd_sh_data = s5_data;

  // Per-compute shift
  logic [30:0] diagonal_value;
  logic [30:0] diagonal_mask;
  logic [3:0]  diagonal_shift;

  // the OR of the diagonals has the bit length of their maximum
  assign diagonal_value = s5_data[31] ? 31'd0 : s5_data[30:0];

  always_ff @(posedge pipe_clk) begin
    if (upd_sh_valid && s5_diagonal) begin
      diagonal_mask <= s5_first ? diagonal_value : diagonal_mask | diagonal_value;
    end
  end

  always_comb begin
    diagonal_shift = 4'd0;
    for (int b = 17; b < 31; b++) begin
      if (diagonal_mask[b]) begin
        diagonal_shift = 4'(b - 16);
      end
    end
  end

  // Slot fill
  // The slot, context and rank are copied at the last selection, because the
  // next job's registers may already be loaded when the fill leaves.
  always_ff @(posedge pipe_clk) begin
    if (sel_active && sel_last && sel_shadow_write) begin
      fill_slot    <= active_slot;
      fill_context <= active_context;
      fill_rank    <= active_rank;
    end
    if (fill_pending) begin
      fill_shift <= diagonal_shift;
    end
  end

endmodule
