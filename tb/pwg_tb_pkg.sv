`timescale 1ns/1ps

// Register map, limits and vector functions of the pwg testbench
package pwg_tb_pkg;

  // register map
  localparam logic [11:0] ADDRESS_CONTROL   = 12'hE00;
  localparam logic [11:0] ADDRESS_COMMAND   = 12'hE01;
  localparam logic [11:0] ADDRESS_STATUS    = 12'hE02;
  localparam logic [11:0] ADDRESS_FLAGS     = 12'hE03;
  localparam logic [11:0] ADDRESS_SNAPSHOTS = 12'hE04;
  localparam logic [11:0] ADDRESS_TYPE2S    = 12'hE05;
  localparam logic [11:0] ADDRESS_DROPPED   = 12'hE06;
  localparam logic [11:0] ADDRESS_RESULTS   = 12'hE07;
  localparam logic [11:0] ADDRESS_RANK      = 12'hE40;
  localparam logic [11:0] ADDRESS_COUNT     = 12'hE80;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0040;

  localparam logic [31:0] FLAG_DROPPED     = 32'h001;
  localparam logic [31:0] FLAG_BAD_COMMAND = 32'h002;
  localparam logic [31:0] FLAG_BAD_RANK    = 32'h004;
  localparam int          FLAG_FLOOR_SHIFT = 8;

  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_BUSY  = 32'h2;

  localparam logic [1:0] OPERATION_COMPUTE = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR   = 2'd2;

  // block limits
  localparam int CONTEXTS     = 48;
  localparam int ENTRIES      = 36;
  localparam int CLEAR_CYCLES = 240;
  localparam int CORE_RESET_CYCLES   = 4;
  localparam int CONFIG_RESET_CYCLES = 2;

  typedef enum logic [1:0] {
    PORT_SNAPSHOT,
    PORT_TYPE2
  } port_t;

  // one input as offered to a streaming port
  typedef struct {
    port_t        port;
    logic [5:0]   context_id;
    logic [1:0]   layer;
    logic [255:0] data;
  } input_t;

  // one layer vector on the weight port
  typedef struct {
    logic [5:0]   context_id;
    logic [1:0]   layer;
    logic [255:0] data;
  } beat_t;

  function automatic logic [31:0] control_word(bit enable, int k, int m, int trigger_count);
    logic [31:0] word;
    word = '0;
    word[0] = enable;
    word[7:4] = 4'(k);
    word[11:8] = 4'(m);
    word[23:16] = 8'(trigger_count);
    return word;
  endfunction

  function automatic logic [31:0] command_word(int operation, int context_id);
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(context_id);
    word[9:8] = 2'(operation);
    return word;
  endfunction

  // component p of a 256-bit bus, real part first
  function automatic int component_real(logic [255:0] bus, int p);
    return int'($signed(bus[32*p +: 16]));
  endfunction

  function automatic int component_imag(logic [255:0] bus, int p);
    return int'($signed(bus[32*p+16 +: 16]));
  endfunction

  function automatic logic [255:0] vector_of(int re[8], int im[8]);
    logic [255:0] bus;
    for (int p = 0; p < 8; p++) begin
      bus[32*p +: 16] = 16'(re[p]);
      bus[32*p+16 +: 16] = 16'(im[p]);
    end
    return bus;
  endfunction

  function automatic string vector_text(logic [255:0] bus);
    string text;
    text = "";
    for (int p = 0; p < 8; p++) begin
      text = {text, $sformatf(" (%0d,%0d)", component_real(bus, p), component_imag(bus, p))};
    end
    return text;
  endfunction

  // Row and column of upper-triangle entry e, counted row by row
  function automatic void entry_position(int entry, output int i, output int j);
    int e;
    e = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = row; column < 8; column++) begin
        if (e == entry) begin
          i = row;
          j = column;
        end
        e++;
      end
    end
  endfunction

  // Entry e of the outer product x x^H, as a k = 0 update of a zero covariance leaves it
  function automatic logic [63:0] outer_product_entry(logic [255:0] x, int entry);
    int i;
    int j;
    longint re;
    longint im;
    entry_position(entry, i, j);
    re = longint'(component_real(x, i)) * component_real(x, j) + longint'(component_imag(x, i)) * component_imag(x, j);
    im = longint'(component_imag(x, i)) * component_real(x, j) - longint'(component_real(x, i)) * component_imag(x, j);
    return {saturate32(im), saturate32(re)};
  endfunction

  function automatic logic [31:0] saturate32(longint x);
    if (x > 64'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (x < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return 32'(x);
  endfunction

  // rshift of the specification, rounding half up
  function automatic longint round_shift(longint x, int n);
    if (n == 0) begin
      return x;
    end
    return (x + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  // Entry e after one snapshot (k) or Type II (m) update, both components
  function automatic logic [63:0] updated_entry(logic [63:0] entry_value, logic [255:0] x, int entry,
                                                bit type2, int shift);
    longint      exact [2];
    longint      old;
    logic [63:0] result;
    int          i;
    int          j;
    entry_position(entry, i, j);
    exact[0] = longint'(component_real(x, i)) * component_real(x, j) + longint'(component_imag(x, i)) * component_imag(x, j);
    exact[1] = longint'(component_imag(x, i)) * component_real(x, j) - longint'(component_real(x, i)) * component_imag(x, j);
    for (int part = 0; part < 2; part++) begin
      old = longint'($signed(entry_value[32*part +: 32]));
      if (type2) begin
        result[32*part +: 32] = saturate32(old + round_shift(exact[part], shift));
      end else begin
        result[32*part +: 32] = saturate32(old + round_shift(exact[part] - old, shift));
      end
    end
    return result;
  endfunction

  // covariance window word of entry e of context c
  function automatic logic [11:0] covariance_address(int context_id, int entry, int part);
    return 12'(72 * context_id + 2 * entry + part);
  endfunction

endpackage
