// Unit testbench of pwg_iterate_rf
module pwg_iterate_rf_tb;

  localparam int LANES = 2;

  logic                   clk = 1'b0;
  logic                   v0_load = 1'b0;
  logic                   pass_first = 1'b0;
  logic                   bc_valid = 1'b0;
  logic [17:0]            bc_re = '0;
  logic [7:0]             bc_tag = '0;
  logic [LANES-1:0]       wb_valid = '0;
  logic [LANES-1:0][2:0]  wb_row = '0;
  logic [LANES-1:0][1:0]  wb_col = '0;
  logic [LANES-1:0][35:0] wb_re = '0;
  logic [LANES-1:0][35:0] wb_im = '0;
  logic [LANES-1:0][15:0] lane_v_re;
  logic [LANES-1:0][15:0] lane_v_im;
  logic [2:0]             qr_w_row = '0;
  logic [1:0]             qr_w_col = '0;
  logic [35:0]            qr_w_re;
  logic [35:0]            qr_w_im;
  logic [2:0]             qr_v_rd_row = '0;
  logic [1:0]             qr_v_rd_col = '0;
  logic [15:0]            qr_v_rd_re;
  logic [15:0]            qr_v_rd_im;
  logic                   qr_v_wr_valid = 1'b0;
  logic [2:0]             qr_v_wr_row = '0;
  logic [1:0]             qr_v_wr_col = '0;
  logic [15:0]            qr_v_wr_re = '0;
  logic [15:0]            qr_v_wr_im = '0;
  logic [3:0][34:0]       w_mask;
  logic [143:0]           diag;
  logic [1023:0]          v_all;

  pwg_iterate_rf #(
    .LANES (LANES)
  ) u_iterate (
    .clk           (clk),
    .scan_en       (1'b0),
    .v0_load       (v0_load),
    .pass_first    (pass_first),
    .bc_valid      (bc_valid),
    .bc_re         (bc_re),
    .bc_tag        (bc_tag),
    .wb_valid      (wb_valid),
    .wb_row        (wb_row),
    .wb_col        (wb_col),
    .wb_re         (wb_re),
    .wb_im         (wb_im),
    .lane_v_re     (lane_v_re),
    .lane_v_im     (lane_v_im),
    .qr_w_row      (qr_w_row),
    .qr_w_col      (qr_w_col),
    .qr_w_re       (qr_w_re),
    .qr_w_im       (qr_w_im),
    .qr_v_rd_row   (qr_v_rd_row),
    .qr_v_rd_col   (qr_v_rd_col),
    .qr_v_rd_re    (qr_v_rd_re),
    .qr_v_rd_im    (qr_v_rd_im),
    .qr_v_wr_valid (qr_v_wr_valid),
    .qr_v_wr_row   (qr_v_wr_row),
    .qr_v_wr_col   (qr_v_wr_col),
    .qr_v_wr_re    (qr_v_wr_re),
    .qr_v_wr_im    (qr_v_wr_im),
    .w_mask        (w_mask),
    .diag          (diag),
    .v_all         (v_all)
  );

  always #5 clk = ~clk;

  logic [15:0] v_re [8][4];
  logic [15:0] v_im [8][4];
  logic [35:0] w_re [8][4];
  logic [35:0] w_im [8][4];
  logic [34:0] mask [4];
  logic [17:0] diagonal [8];
  int          errors = 0;

  function automatic logic [34:0] magnitude(logic [35:0] value);
    return value[35] ? ~value[34:0] : value[34:0];
  endfunction

  task automatic check_state();
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        qr_v_rd_row = 3'(i);
        qr_v_rd_col = 2'(c);
        qr_w_row = 3'(i);
        qr_w_col = 2'(c);
        #1;
        if (qr_v_rd_re !== v_re[i][c] || qr_v_rd_im !== v_im[i][c]) begin
          $display("ERROR V[%0d][%0d] reads %h %h, expected %h %h", i, c, qr_v_rd_re, qr_v_rd_im, v_re[i][c], v_im[i][c]);
          errors++;
        end
        if (v_all[256*c + 32*i +: 32] !== {v_im[i][c], v_re[i][c]}) begin
          $display("ERROR v_all holds %h for V[%0d][%0d]", v_all[256*c + 32*i +: 32], i, c);
          errors++;
        end
        if (qr_w_re !== w_re[i][c] || qr_w_im !== w_im[i][c]) begin
          $display("ERROR W[%0d][%0d] reads %h %h, expected %h %h", i, c, qr_w_re, qr_w_im, w_re[i][c], w_im[i][c]);
          errors++;
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (w_mask[c] !== mask[c]) begin
        $display("ERROR w_mask[%0d] is %h, expected %h", c, w_mask[c], mask[c]);
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (diag[18*p +: 18] !== diagonal[p]) begin
        $display("ERROR diag[%0d] is %h, expected %h", p, diag[18*p +: 18], diagonal[p]);
        errors++;
      end
    end
  endtask

  // every tag against the lane read rule
  task automatic check_lane_reads();
    for (int tag = 0; tag < 256; tag++) begin
      bc_tag = 8'(tag);
      #1;
      for (int l = 0; l < LANES; l++) begin
        int column;
        logic [15:0] re;
        logic [15:0] im;
        column = (tag >> 6) * LANES + l;
        re = (column < 4) ? v_re[tag % 8][column] : 16'd0;
        im = (column < 4) ? v_im[tag % 8][column] : 16'd0;
        if (lane_v_re[l] !== re || lane_v_im[l] !== im) begin
          $display("ERROR tag %h lane %0d reads %h %h, expected %h %h", tag, l, lane_v_re[l], lane_v_im[l], re, im);
          errors++;
        end
      end
    end
  endtask

  initial begin
    @(negedge clk);

    // V0
    v0_load = 1'b1;
    @(negedge clk);
    v0_load = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        v_re[i][c] = ($countones(i & c) % 2 == 1) ? -16'sd11585 : 16'sd11585;
        v_im[i][c] = '0;
      end
    end

    // a full W sweep from two lanes, columns 0 and 1 then 2 and 3
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int i = 0; i < 8; i++) begin
        for (int l = 0; l < LANES; l++) begin
          int c;
          c = sweep * LANES + l;
          wb_valid[l] = 1'b1;
          wb_row[l] = 3'(i);
          wb_col[l] = 2'(c);
          wb_re[l] = 36'({$urandom(), $urandom()} >> $urandom_range(30));
          wb_im[l] = ($urandom_range(1) == 0) ? -36'({$urandom(), $urandom()} >> $urandom_range(30)) : 36'd0;
          w_re[i][c] = wb_re[l];
          w_im[i][c] = wb_im[l];
          mask[c] = ((i == 0) ? 35'd0 : mask[c]) | magnitude(wb_re[l]) | magnitude(wb_im[l]);
        end
        @(negedge clk);
        wb_valid = '0;
        if ($urandom_range(1) == 0) begin
          @(negedge clk);
        end
      end
    end

    // diagonal capture only in the first pass, only on the diagonal
    for (int p = 0; p < 8; p++) begin
      diagonal[p] = 18'($urandom());
      bc_valid = 1'b1;
      pass_first = 1'b1;
      bc_tag = {2'($urandom()), 3'(p), 3'(p)};
      bc_re = diagonal[p];
      @(negedge clk);
      bc_tag = {2'($urandom()), 3'(p), 3'(p + 1)};
      bc_re = 18'($urandom());
      @(negedge clk);
      pass_first = 1'b0;
      bc_tag = {2'($urandom()), 3'(p), 3'(p)};
      @(negedge clk);
      pass_first = 1'b1;
      bc_valid = 1'b0;
      @(negedge clk);
    end
    pass_first = 1'b0;

    check_state();
    check_lane_reads();

    // QR writes into V, one entry per cycle
    for (int k = 0; k < 64; k++) begin
      int i;
      int c;
      i = $urandom_range(7);
      c = $urandom_range(3);
      qr_v_wr_valid = 1'b1;
      qr_v_wr_row = 3'(i);
      qr_v_wr_col = 2'(c);
      qr_v_wr_re = 16'($urandom());
      qr_v_wr_im = 16'($urandom());
      v_re[i][c] = qr_v_wr_re;
      v_im[i][c] = qr_v_wr_im;
      @(negedge clk);
    end
    qr_v_wr_valid = 1'b0;
    @(negedge clk);

    // a second pass restarts the masks with row 0
    for (int i = 0; i < 8; i++) begin
      wb_valid = 2'b01;
      wb_row[0] = 3'(i);
      wb_col[0] = 2'd2;
      wb_re[0] = 36'(1) << (4 * i);
      wb_im[0] = '0;
      w_re[i][2] = wb_re[0];
      w_im[i][2] = '0;
      mask[2] = ((i == 0) ? 35'd0 : mask[2]) | magnitude(wb_re[0]);
      @(negedge clk);
    end
    wb_valid = '0;
    @(negedge clk);

    check_state();
    check_lane_reads();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
