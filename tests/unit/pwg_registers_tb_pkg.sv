// Shared definitions of the register unit testbench
package pwg_registers_tb_pkg;

  localparam int CONTEXTS = 48;

  // Word that the arbiter stub returns for a bank and word address. Both
  // halves differ between every pair of words, so data of the wrong word or
  // of an older read shows up.
  function automatic logic [63:0] covariance_word(logic [2:0] bank, logic [7:0] addr);
    logic [15:0] tag;
    tag = {5'd0, bank, addr};
    return {16'hA5C3 ^ tag, tag, 16'h3C5A ^ {addr, 5'd0, bank}, ~tag};
  endfunction

  // Expected read of covariance window word a
  function automatic logic [31:0] covariance_read(logic [11:0] address);
    int context_number;
    int entry;
    int part;
    logic [63:0] word;
    context_number = int'(address) / 72;
    entry          = (int'(address) % 72) / 2;
    part           = int'(address) % 2;
    word = covariance_word(3'(entry % 8), 8'(5 * context_number + entry / 8));
    return (part == 1) ? word[63:32] : word[31:0];
  endfunction

endpackage
