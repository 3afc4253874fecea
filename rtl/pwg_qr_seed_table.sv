// Seed table of the reciprocal square root, T[n] = round(2^18 / sqrt(n + 0.5)),
// and the first Newton product (T[n] * T[n]) >> 16 taken from it
module pwg_qr_seed_table (
  input  logic [5:0]  index,
  output logic [16:0] root,
  output logic [15:0] root_square
);

  function automatic logic [16:0] seed_entry(logic [5:0] entry);
    logic [16:0] seed;
    case (entry)
      // Entries printed by "python3 model/pwg_model.py seed-table"
      6'd16: seed = 17'd64535;
      6'd17: seed = 17'd62664;
      6'd18: seed = 17'd60947;
      6'd19: seed = 17'd59364;
      6'd20: seed = 17'd57898;
      6'd21: seed = 17'd56535;
      6'd22: seed = 17'd55265;
      6'd23: seed = 17'd54076;
      6'd24: seed = 17'd52961;
      6'd25: seed = 17'd51912;
      6'd26: seed = 17'd50923;
      6'd27: seed = 17'd49989;
      6'd28: seed = 17'd49104;
      6'd29: seed = 17'd48265;
      6'd30: seed = 17'd47467;
      6'd31: seed = 17'd46707;
      6'd32: seed = 17'd45983;
      6'd33: seed = 17'd45292;
      6'd34: seed = 17'd44630;
      6'd35: seed = 17'd43997;
      6'd36: seed = 17'd43390;
      6'd37: seed = 17'd42808;
      6'd38: seed = 17'd42248;
      6'd39: seed = 17'd41710;
      6'd40: seed = 17'd41192;
      6'd41: seed = 17'd40693;
      6'd42: seed = 17'd40211;
      6'd43: seed = 17'd39746;
      6'd44: seed = 17'd39297;
      6'd45: seed = 17'd38863;
      6'd46: seed = 17'd38443;
      6'd47: seed = 17'd38036;
      6'd48: seed = 17'd37642;
      6'd49: seed = 17'd37260;
      6'd50: seed = 17'd36889;
      6'd51: seed = 17'd36529;
      6'd52: seed = 17'd36179;
      6'd53: seed = 17'd35840;
      6'd54: seed = 17'd35509;
      6'd55: seed = 17'd35188;
      6'd56: seed = 17'd34875;
      6'd57: seed = 17'd34571;
      6'd58: seed = 17'd34274;
      6'd59: seed = 17'd33985;
      6'd60: seed = 17'd33703;
      6'd61: seed = 17'd33427;
      6'd62: seed = 17'd33159;
      6'd63: seed = 17'd32897;
      default: seed = 17'd0;
    endcase
    return seed;
  endfunction

  function automatic logic [63:0][15:0] square_entries();
    logic [63:0][15:0] squares;
    logic [31:0]       square;
    for (int n = 0; n < 64; n++) begin
      square = 32'(seed_entry(6'(n))) * 32'(seed_entry(6'(n)));
      squares[n] = 16'(square >> 16);
    end
    return squares;
  endfunction

  localparam logic [63:0][15:0] SQUARES = square_entries();

  assign root = seed_entry(index);
  assign root_square = SQUARES[index];

endmodule
