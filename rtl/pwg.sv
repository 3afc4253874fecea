module pwg #(
  parameter int LANES = 2
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // register port clock and reset
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // snapshot input, west
  input  logic         snapshot_valid,
  output logic         snapshot_ready,
  input  logic [255:0] snapshot_data,
  input  logic [5:0]   snapshot_context,

  // Type II input, west
  input  logic         type2_valid,
  output logic         type2_ready,
  input  logic [255:0] type2_data,
  input  logic [5:0]   type2_context,
  input  logic [1:0]   type2_layer,

  // weight output, east
  output logic         weight_valid,
  input  logic         weight_ready,
  output logic [255:0] weight_data,
  output logic [5:0]   weight_context,
  output logic [1:0]   weight_layer,

  // register port, north
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  localparam int WB_LATENCY = 5;

  // core reset, registered once at the pin
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out = '0;

  // register port front end on cfg_clk
  logic         xfer_req;
  logic         hold_we;
  logic [11:0]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         xfer_ack;
  logic [31:0]  resp_data;

  pwg_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .scan_en    (scan_en),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .xfer_req   (xfer_req),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .xfer_ack   (xfer_ack),
    .resp_data  (resp_data)
  );

  // register map
  logic         ctrl_enable;
  logic [3:0]   ctrl_k;
  logic [3:0]   ctrl_m;
  logic [7:0]   trigger_count;
  logic [143:0] rank_table;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_context;
  logic         cmd_ready;
  logic         cnt_wr_valid;
  logic [5:0]   cnt_wr_context;
  logic [7:0]   cnt_wr_data;
  logic [5:0]   cnt_rd_context;
  logic [7:0]   cnt_rd_data;
  logic         reg_rd_valid;
  logic [2:0]   reg_rd_bank;
  logic [7:0]   reg_rd_addr;
  logic         reg_rd_grant;
  logic         reg_rd_done;
  logic [63:0]  reg_rd_data;
  logic         clear_done;
  logic         engine_busy;
  logic         updater_busy;
  logic         cmd_waiting;
  logic [1:0]   slots_in_use;
  logic         ev_snapshot;
  logic         ev_type2;
  logic         ev_dropped;
  logic         ev_result;
  logic [3:0]   floor_event;

  pwg_registers u_registers (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n_q),
    .xfer_req       (xfer_req),
    .hold_we        (hold_we),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .xfer_ack       (xfer_ack),
    .resp_data      (resp_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_k         (ctrl_k),
    .ctrl_m         (ctrl_m),
    .trigger_count  (trigger_count),
    .rank_table     (rank_table),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_context    (cmd_context),
    .cmd_ready      (cmd_ready),
    .cnt_wr_valid   (cnt_wr_valid),
    .cnt_wr_context (cnt_wr_context),
    .cnt_wr_data    (cnt_wr_data),
    .cnt_rd_context (cnt_rd_context),
    .cnt_rd_data    (cnt_rd_data),
    .reg_rd_valid   (reg_rd_valid),
    .reg_rd_bank    (reg_rd_bank),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_grant   (reg_rd_grant),
    .reg_rd_done    (reg_rd_done),
    .reg_rd_data    (reg_rd_data),
    .clear_done     (clear_done),
    .engine_busy    (engine_busy),
    .updater_busy   (updater_busy),
    .cmd_waiting    (cmd_waiting),
    .slots_in_use   (slots_in_use),
    .ev_snapshot    (ev_snapshot),
    .ev_type2       (ev_type2),
    .ev_dropped     (ev_dropped),
    .ev_result      (ev_result),
    .floor_event    (floor_event)
  );

  // input stage
  logic         slot_free;
  logic [1:0]   slot_free_id;
  logic         slot_take;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [5:0]   job_context;
  logic [255:0] job_data;
  logic         job_trigger;
  logic [1:0]   job_slot;
  logic [2:0]   job_rank;

  pwg_input u_input (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n_q),
    .snapshot_valid   (snapshot_valid),
    .snapshot_ready   (snapshot_ready),
    .snapshot_data    (snapshot_data),
    .snapshot_context (snapshot_context),
    .type2_valid      (type2_valid),
    .type2_ready      (type2_ready),
    .type2_data       (type2_data),
    .type2_context    (type2_context),
    .type2_layer      (type2_layer),
    .ctrl_enable      (ctrl_enable),
    .clear_done       (clear_done),
    .trigger_count    (trigger_count),
    .rank_table       (rank_table),
    .cnt_wr_valid     (cnt_wr_valid),
    .cnt_wr_context   (cnt_wr_context),
    .cnt_wr_data      (cnt_wr_data),
    .cnt_rd_context   (cnt_rd_context),
    .cnt_rd_data      (cnt_rd_data),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_context      (cmd_context),
    .cmd_ready        (cmd_ready),
    .slot_free        (slot_free),
    .slot_free_id     (slot_free_id),
    .slot_take        (slot_take),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_kind         (job_kind),
    .job_context      (job_context),
    .job_data         (job_data),
    .job_trigger      (job_trigger),
    .job_slot         (job_slot),
    .job_rank         (job_rank),
    .ev_snapshot      (ev_snapshot),
    .ev_type2         (ev_type2),
    .ev_dropped       (ev_dropped),
    .cmd_waiting      (cmd_waiting)
  );

  // outer-product updater
  logic         upd_rd_valid;
  logic [2:0]   upd_rd_bank;
  logic [7:0]   upd_rd_addr;
  logic [63:0]  upd_rd_data;
  logic         upd_wr_valid;
  logic [2:0]   upd_wr_bank;
  logic [7:0]   upd_wr_addr;
  logic [63:0]  upd_wr_data;
  logic         upd_sh_valid;
  logic [2:0]   upd_sh_bank;
  logic [7:0]   upd_sh_addr;
  logic [63:0]  upd_sh_data;
  logic         fill_valid;
  logic [1:0]   fill_slot;
  logic [5:0]   fill_context;
  logic [2:0]   fill_rank;
  logic [3:0]   fill_shift;

  pwg_updater u_updater (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .ctrl_k       (ctrl_k),
    .ctrl_m       (ctrl_m),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_kind     (job_kind),
    .job_context  (job_context),
    .job_data     (job_data),
    .job_trigger  (job_trigger),
    .job_slot     (job_slot),
    .job_rank     (job_rank),
    .upd_rd_valid (upd_rd_valid),
    .upd_rd_bank  (upd_rd_bank),
    .upd_rd_addr  (upd_rd_addr),
    .upd_rd_data  (upd_rd_data),
    .upd_wr_valid (upd_wr_valid),
    .upd_wr_bank  (upd_wr_bank),
    .upd_wr_addr  (upd_wr_addr),
    .upd_wr_data  (upd_wr_data),
    .upd_sh_valid (upd_sh_valid),
    .upd_sh_bank  (upd_sh_bank),
    .upd_sh_addr  (upd_sh_addr),
    .upd_sh_data  (upd_sh_data),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_context (fill_context),
    .fill_rank    (fill_rank),
    .fill_shift   (fill_shift),
    .busy         (updater_busy)
  );

  // banks, arbiter and read hub
  logic         clr_valid;
  logic [7:0]   clr_addr;
  logic         it_rd_valid;
  logic [2:0]   it_rd_bank;
  logic [7:0]   it_rd_addr;
  logic         it_conj;
  logic [7:0]   it_tag;
  logic [3:0]   it_shift;
  logic         it_grant;
  logic         bc_valid;
  logic [17:0]  bc_re;
  logic [17:0]  bc_im;
  logic [7:0]   bc_tag;

  pwg_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .clr_valid    (clr_valid),
    .clr_addr     (clr_addr),
    .upd_rd_valid (upd_rd_valid),
    .upd_rd_bank  (upd_rd_bank),
    .upd_rd_addr  (upd_rd_addr),
    .upd_rd_data  (upd_rd_data),
    .upd_wr_valid (upd_wr_valid),
    .upd_wr_bank  (upd_wr_bank),
    .upd_wr_addr  (upd_wr_addr),
    .upd_wr_data  (upd_wr_data),
    .upd_sh_valid (upd_sh_valid),
    .upd_sh_bank  (upd_sh_bank),
    .upd_sh_addr  (upd_sh_addr),
    .upd_sh_data  (upd_sh_data),
    .reg_rd_valid (reg_rd_valid),
    .reg_rd_bank  (reg_rd_bank),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_grant (reg_rd_grant),
    .reg_rd_done  (reg_rd_done),
    .reg_rd_data  (reg_rd_data),
    .it_rd_valid  (it_rd_valid),
    .it_rd_bank   (it_rd_bank),
    .it_rd_addr   (it_rd_addr),
    .it_conj      (it_conj),
    .it_tag       (it_tag),
    .it_shift     (it_shift),
    .it_grant     (it_grant),
    .bc_valid     (bc_valid),
    .bc_re        (bc_re),
    .bc_im        (bc_im),
    .bc_tag       (bc_tag)
  );

  // context sequencer
  logic         v0_load;
  logic         pass_first;
  logic         qr_start;
  logic [1:0]   qr_col;
  logic [1:0]   qr_pass;
  logic [2:0]   qr_rank;
  logic         qr_done;
  logic         qr_floor;
  logic         res_load;
  logic [5:0]   res_context;
  logic [2:0]   res_rank;
  logic [3:0]   res_floor;
  logic         res_empty;

  pwg_sequencer #(
    .LANES      (LANES),
    .WB_LATENCY (WB_LATENCY)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .clr_valid    (clr_valid),
    .clr_addr     (clr_addr),
    .clear_done   (clear_done),
    .slot_free    (slot_free),
    .slot_free_id (slot_free_id),
    .slot_take    (slot_take),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_context (fill_context),
    .fill_rank    (fill_rank),
    .fill_shift   (fill_shift),
    .slots_in_use (slots_in_use),
    .busy         (engine_busy),
    .it_rd_valid  (it_rd_valid),
    .it_rd_bank   (it_rd_bank),
    .it_rd_addr   (it_rd_addr),
    .it_conj      (it_conj),
    .it_tag       (it_tag),
    .it_shift     (it_shift),
    .it_grant     (it_grant),
    .v0_load      (v0_load),
    .pass_first   (pass_first),
    .qr_start     (qr_start),
    .qr_col       (qr_col),
    .qr_pass      (qr_pass),
    .qr_rank      (qr_rank),
    .qr_done      (qr_done),
    .qr_floor     (qr_floor),
    .res_load     (res_load),
    .res_context  (res_context),
    .res_rank     (res_rank),
    .res_floor    (res_floor),
    .res_empty    (res_empty)
  );

  // MAC lanes
  logic [LANES-1:0]        wb_valid;
  logic [LANES-1:0][2:0]   wb_row;
  logic [LANES-1:0][1:0]   wb_col;
  logic [LANES-1:0][35:0]  wb_re;
  logic [LANES-1:0][35:0]  wb_im;
  logic [LANES-1:0][15:0]  lane_v_re;
  logic [LANES-1:0][15:0]  lane_v_im;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    pwg_mac_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk      (clk),
      .rst_n    (rst_n_q),
      .scan_en  (scan_en),
      .bc_valid (bc_valid),
      .bc_re    (bc_re),
      .bc_im    (bc_im),
      .bc_tag   (bc_tag),
      .v_re     (lane_v_re[lane]),
      .v_im     (lane_v_im[lane]),
      .wb_valid (wb_valid[lane]),
      .wb_row   (wb_row[lane]),
      .wb_col   (wb_col[lane]),
      .wb_re    (wb_re[lane]),
      .wb_im    (wb_im[lane])
    );
  end

  // iterate register file
  logic [2:0]    qr_w_row;
  logic [1:0]    qr_w_col;
  logic [35:0]   qr_w_re;
  logic [35:0]   qr_w_im;
  logic [2:0]    qr_v_rd_row;
  logic [1:0]    qr_v_rd_col;
  logic [15:0]   qr_v_rd_re;
  logic [15:0]   qr_v_rd_im;
  logic          qr_v_wr_valid;
  logic [2:0]    qr_v_wr_row;
  logic [1:0]    qr_v_wr_col;
  logic [15:0]   qr_v_wr_re;
  logic [15:0]   qr_v_wr_im;
  logic [3:0][34:0] w_mask;
  logic [143:0]  diag;
  logic [1023:0] v_all;

  pwg_iterate_rf #(
    .LANES (LANES)
  ) u_iterate (
    .clk           (clk),
    .scan_en       (scan_en),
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

  // QR normalizer
  pwg_qr u_qr (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .start      (qr_start),
    .col        (qr_col),
    .pass       (qr_pass),
    .done       (qr_done),
    .floor      (qr_floor),
    .w_row      (qr_w_row),
    .w_col      (qr_w_col),
    .w_re       (qr_w_re),
    .w_im       (qr_w_im),
    .w_mask_col (w_mask[qr_col]),
    .v_rd_row   (qr_v_rd_row),
    .v_rd_col   (qr_v_rd_col),
    .v_rd_re    (qr_v_rd_re),
    .v_rd_im    (qr_v_rd_im),
    .v_wr_valid (qr_v_wr_valid),
    .v_wr_row   (qr_v_wr_row),
    .v_wr_col   (qr_v_wr_col),
    .v_wr_re    (qr_v_wr_re),
    .v_wr_im    (qr_v_wr_im),
    .diag       (diag)
  );

  // result register file and weight port
  pwg_result_rf u_result (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .load           (res_load),
    .load_context   (res_context),
    .load_rank      (res_rank),
    .load_floor     (res_floor),
    .v_all          (v_all),
    .empty          (res_empty),
    .weight_valid   (weight_valid),
    .weight_ready   (weight_ready),
    .weight_data    (weight_data),
    .weight_context (weight_context),
    .weight_layer   (weight_layer),
    .ev_result      (ev_result),
    .floor_event    (floor_event)
  );

endmodule
