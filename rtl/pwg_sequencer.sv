// Context sequencer. After reset it walks the clear request over the 240 home
// words, then keeps the three shadow slots and queues filled slots in fill
// order. The oldest queued slot runs four passes of row sweeps on the iteration
// read port, with the QR started column by column behind the lane write-back,
// and the finished context is handed to the result register file together with
// the layers that the QR floored in pass 4.
module pwg_sequencer #(
  parameter int LANES      = 2,
  parameter int WB_LATENCY = 5
) (
  input  logic       clk,
  input  logic       rst_n,

  // post-reset clear
  output logic       clr_valid,
  output logic [7:0] clr_addr,
  output logic       clear_done,

  // shadow slots
  output logic       slot_free,
  output logic [1:0] slot_free_id,
  input  logic       slot_take,
  input  logic       fill_valid,
  input  logic [1:0] fill_slot,
  input  logic [5:0] fill_context,
  input  logic [2:0] fill_rank,
  input  logic [3:0] fill_shift,
  output logic [1:0] slots_in_use,
  output logic       busy,

  // iteration reads
  output logic       it_rd_valid,
  output logic [2:0] it_rd_bank,
  output logic [7:0] it_rd_addr,
  output logic       it_conj,
  output logic [7:0] it_tag,
  output logic [3:0] it_shift,
  input  logic       it_grant,

  // iterate register file
  output logic       v0_load,
  output logic       pass_first,

  // QR normalizer
  output logic       qr_start,
  output logic [1:0] qr_col,
  output logic [1:0] qr_pass,
  output logic [2:0] qr_rank,
  input  logic       qr_done,
  input  logic       qr_floor,

  // result register file
  output logic       res_load,
  output logic [5:0] res_context,
  output logic [2:0] res_rank,
  output logic [3:0] res_floor,
  input  logic       res_empty
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_TAKEN,
    SLOT_FILLED,
    SLOT_COMPUTING
  } slot_state_t;

  // W of a sweep is readable WB_LATENCY + 5 cycles after its last grant, which the
  // timer and the qr_start register count together. One timer serves every sweep,
  // so WB_LATENCY must be at most 60.
  localparam logic [5:0] WB_DELAY = 6'(WB_LATENCY + 3);

  function automatic logic [5:0] entry_number(logic [2:0] row, logic [2:0] col);
    logic [2:0] low;
    logic [2:0] high;
    logic [5:0] row_start;
    low  = (row < col) ? row : col;
    high = (row < col) ? col : row;
    case (low)
      3'd0:    row_start = 6'd0;
      3'd1:    row_start = 6'd8;
      3'd2:    row_start = 6'd15;
      3'd3:    row_start = 6'd21;
      3'd4:    row_start = 6'd26;
      3'd5:    row_start = 6'd30;
      3'd6:    row_start = 6'd33;
      default: row_start = 6'd35;
    endcase
    return row_start + 6'(high - low);
  endfunction

  // Shadow words 240 to 254 share the upper nibble 0xF, so a read address is
  // 0xF0 plus the slot offset 5n plus e / 8, added on four bits only.
  function automatic logic [3:0] slot_offset(logic [1:0] slot);
    case (slot)
      2'd0:    return 4'd0;
      2'd1:    return 4'd5;
      default: return 4'd10;
    endcase
  endfunction

  function automatic logic [2:0] sweeps_for_rank(logic [2:0] rank);
    return 3'((rank + 3'(LANES - 1)) / 3'(LANES));
  endfunction

  function automatic logic [1:0] sweep_of_column(logic [1:0] col);
    return 2'(col / 2'(LANES));
  endfunction

  // QR columns of the previous pass that sweep (pass, sweep) reads from V
  function automatic logic [4:0] columns_needed(logic [1:0] pass, logic [1:0] sweep, logic [2:0] rank);
    logic [4:0] covered;
    covered = (5'(sweep) + 5'd1) * 5'(LANES);
    if (covered > 5'(rank)) begin
      covered = 5'(rank);
    end
    if (pass == 2'd0) begin
      return 5'd0;
    end
    return 5'(pass - 2'd1) * 5'(rank) + covered;
  endfunction

  // Clear walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_addr   <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      if (clr_addr == 8'd239) begin
        clear_done <= 1'b1;
      end else begin
        clr_addr <= clr_addr + 8'd1;
      end
    end
  end

  assign clr_valid = !clear_done;

  // Slot table
  slot_state_t slot_state [3];
  logic [5:0]  slot_context [3];
  logic [2:0]  slot_rank [3];
  logic [3:0]  slot_shift [3];

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      slot_context[fill_slot] <= fill_context;
      slot_rank[fill_slot]    <= fill_rank;
      slot_shift[fill_slot]   <= fill_shift;
    end
  end

  always_comb begin
    slot_free    = 1'b0;
    slot_free_id = 2'd0;
    for (int i = 2; i >= 0; i--) begin
      if (slot_state[i] == SLOT_FREE) begin
        slot_free    = 1'b1;
        slot_free_id = 2'(i);
      end
    end
  end

  always_comb begin
    slots_in_use = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (slot_state[i] != SLOT_FREE) begin
        slots_in_use = slots_in_use + 2'd1;
      end
    end
  end

  // Compute queue in fill order
  logic [1:0] queue_slot [3];
  logic [1:0] queue_count;
  logic       engine_active;
  logic       context_start;

  assign context_start = !engine_active && (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (fill_valid && !context_start) begin
      queue_count <= queue_count + 2'd1;
    end else if (context_start && !fill_valid) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        queue_slot[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (context_start) begin
          if (fill_valid && 2'(i + 1) == queue_count) begin
            queue_slot[i] <= fill_slot;
          end else if (i < 2) begin
            queue_slot[i] <= queue_slot[i + 1];
          end
        end else if (fill_valid && 2'(i) == queue_count) begin
          queue_slot[i] <= fill_slot;
        end
      end
    end
  end

  // Current context
  logic [1:0] current_slot;
  logic [5:0] current_context;
  logic [2:0] current_rank;
  logic [3:0] current_shift;
  logic [3:0] current_offset;
  logic [2:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot    <= 2'd0;
      current_context <= 6'd0;
      current_rank    <= 3'd0;
      current_shift   <= 4'd0;
      current_offset  <= 4'd0;
      sweep_count     <= 3'd0;
    end else if (context_start) begin
      current_slot    <= queue_slot[0];
      current_context <= slot_context[queue_slot[0]];
      current_rank    <= slot_rank[queue_slot[0]];
      current_shift   <= slot_shift[queue_slot[0]];
      current_offset  <= slot_offset(queue_slot[0]);
      sweep_count     <= sweeps_for_rank(slot_rank[queue_slot[0]]);
    end
  end

  assign it_shift    = current_shift;
  assign qr_rank     = current_rank;
  assign res_context = current_context;
  assign res_rank    = current_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v0_load <= 1'b0;
    end else begin
      v0_load <= context_start;
    end
  end

  // Read position
  logic [1:0] read_pass;
  logic [1:0] read_sweep;
  logic [2:0] read_row;
  logic [2:0] read_col;
  logic       reads_done;

  logic [1:0] following_pass;
  logic [1:0] following_sweep;
  logic       last_sweep;
  logic [2:0] next_row;
  logic [2:0] next_col;
  logic       sweep_end;
  logic       context_end;

  always_comb begin
    last_sweep      = (read_sweep == 2'(sweep_count - 3'd1));
    following_pass  = last_sweep ? read_pass + 2'd1 : read_pass;
    following_sweep = last_sweep ? 2'd0 : read_sweep + 2'd1;

    sweep_end   = (read_row == 3'd7) && (read_col == 3'd7);
    context_end = sweep_end && last_sweep && (read_pass == 2'd3);

    next_row = read_row;
    next_col = read_col + 3'd1;
    if (read_col == 3'd7) begin
      next_row = read_row + 3'd1;
    end
  end

  // Sweep admission
  logic [4:0] qr_columns_done;
  logic       sweep_ready_now;
  logic       sweep_ready_following;

  // A sweep of pass 2 to 4 reads V columns that the QR of the previous pass is
  // still writing, so it waits until the QR has finished every column it reads.
  assign sweep_ready_now       = (qr_columns_done >= columns_needed(read_pass, read_sweep, current_rank));
  assign sweep_ready_following = (qr_columns_done >= columns_needed(following_pass, following_sweep, current_rank));

  // Read request
  logic       read_advance;
  logic [5:0] next_entry;
  logic       next_conj;

  assign read_advance = it_rd_valid && it_grant;

  // {conj, entry} of the read after position 8 row + col, held as a constant
  // table so that the next request is a six-input function of the position
  logic [6:0] following_read [64];

  for (genvar position = 0; position < 64; position++) begin : gen_following_read
    localparam logic [2:0] ROW  = 3'(((position + 1) % 64) / 8);
    localparam logic [2:0] COL  = 3'((position + 1) % 8);
    localparam logic [6:0] READ = {ROW > COL, entry_number(ROW, COL)};
    assign following_read[position] = READ;
  end

  assign {next_conj, next_entry} = following_read[{read_row, read_col}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pass   <= 2'd0;
      read_sweep  <= 2'd0;
      read_row    <= 3'd0;
      read_col    <= 3'd0;
      reads_done  <= 1'b0;
      it_rd_valid <= 1'b0;
      it_rd_bank  <= 3'd0;
      it_rd_addr  <= 8'd0;
      it_conj     <= 1'b0;
    end else if (context_start) begin
      read_pass   <= 2'd0;
      read_sweep  <= 2'd0;
      read_row    <= 3'd0;
      read_col    <= 3'd0;
      reads_done  <= 1'b0;
      it_rd_valid <= 1'b1;
      it_rd_bank  <= 3'd4;
      it_rd_addr  <= {4'hF, slot_offset(queue_slot[0])};
      it_conj     <= 1'b0;
    end else if (read_advance) begin
      read_row    <= next_row;
      read_col    <= next_col;
      it_rd_bank  <= next_entry[2:0] + 3'd4;
      it_rd_addr  <= {4'hF, current_offset + 4'(next_entry[5:3])};
      it_conj     <= next_conj;
      if (sweep_end) begin
        read_pass   <= following_pass;
        read_sweep  <= following_sweep;
        it_rd_valid <= sweep_ready_following && !context_end;
      end
      if (context_end) begin
        reads_done <= 1'b1;
      end
    end else if (engine_active && !reads_done && !it_rd_valid) begin
      it_rd_valid <= sweep_ready_now;
    end
  end

  assign it_tag = {read_sweep, read_row, read_col};

  // The iterate file takes the diagonal from the broadcast, four cycles after the
  // grant, so pass_first follows the pass of the read position four cycles late.
  logic [2:0] first_pass_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pass_delay <= 3'd0;
      pass_first       <= 1'b0;
    end else begin
      first_pass_delay <= {first_pass_delay[1:0], engine_active && (read_pass == 2'd0)};
      pass_first       <= first_pass_delay[2];
    end
  end

  // Write-back tracking
  logic [5:0] wb_timer;
  logic [4:0] sweeps_written;

  always_ff @(posedge clk) begin
    if (!rst_n || context_start) begin
      wb_timer       <= 6'd0;
      sweeps_written <= 5'd0;
    end else begin
      if (read_advance && sweep_end) begin
        wb_timer <= WB_DELAY;
      end else if (wb_timer != 6'd0) begin
        wb_timer <= wb_timer - 6'd1;
      end
      if (wb_timer == 6'd1) begin
        sweeps_written <= sweeps_written + 5'd1;
      end
    end
  end

  // QR column control
  logic       qr_running;
  logic       qr_complete;
  logic       qr_accept;
  logic       qr_ready;
  logic [4:0] qr_sweeps_needed;
  logic       result_ready;

  // The QR reads W column c as soon as it starts, so column c waits until the
  // write-back of the last row of its sweep has reached the register file.
  assign qr_sweeps_needed = 5'(qr_pass) * 5'(sweep_count) + 5'(sweep_of_column(qr_col)) + 5'd1;
  assign qr_ready         = engine_active && !qr_running && !qr_complete && (sweeps_written >= qr_sweeps_needed);
  assign qr_accept        = qr_running && qr_done;

  always_ff @(posedge clk) begin
    if (!rst_n || context_start) begin
      qr_start        <= 1'b0;
      qr_running      <= 1'b0;
      qr_complete     <= 1'b0;
      qr_col          <= 2'd0;
      qr_pass         <= 2'd0;
      qr_columns_done <= 5'd0;
    end else begin
      qr_start <= qr_ready;
      if (qr_ready) begin
        qr_running <= 1'b1;
      end
      if (qr_accept) begin
        qr_running      <= 1'b0;
        qr_columns_done <= qr_columns_done + 5'd1;
        if (qr_col == 2'(current_rank - 3'd1)) begin
          qr_col <= 2'd0;
          if (qr_pass == 2'd3) begin
            qr_complete <= 1'b1;
          end else begin
            qr_pass <= qr_pass + 2'd1;
          end
        end else begin
          qr_col <= qr_col + 2'd1;
        end
      end
      if (result_ready) begin
        qr_complete <= 1'b0;
      end
    end
  end

  // Floored layers
  // The FLOOR flag is raised only when the zero layer leaves on the weight
  // port, so the floored columns of pass 4 travel with the result load.
  always_ff @(posedge clk) begin
    if (!rst_n || context_start) begin
      res_floor <= 4'd0;
    end else if (qr_accept && qr_floor && (qr_pass == 2'd3)) begin
      res_floor[qr_col] <= 1'b1;
    end
  end

  // Result hand-off
  assign result_ready = qr_complete && res_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_load      <= 1'b0;
      engine_active <= 1'b0;
    end else begin
      res_load <= result_ready;
      if (context_start) begin
        engine_active <= 1'b1;
      end else if (result_ready) begin
        engine_active <= 1'b0;
      end
    end
  end

  // Slot release
  // The last reads of pass 4 reach the SRAM two edges after their grant, so the
  // slot goes free three cycles after the last grant, before any refill can land.
  logic [1:0] release_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= 2'd0;
    end else begin
      release_delay <= {release_delay[0], read_advance && context_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (slot_take && slot_free && (slot_free_id == 2'(i))) begin
          slot_state[i] <= SLOT_TAKEN;
        end
        if (fill_valid && (fill_slot == 2'(i))) begin
          slot_state[i] <= SLOT_FILLED;
        end
        if (context_start && (queue_slot[0] == 2'(i))) begin
          slot_state[i] <= SLOT_COMPUTING;
        end
        if (release_delay[1] && (current_slot == 2'(i))) begin
          slot_state[i] <= SLOT_FREE;
        end
      end
    end
  end

  assign busy = engine_active || (slots_in_use != 2'd0);

endmodule
