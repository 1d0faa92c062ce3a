// 2048x39 SRAM model with fault injection

module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0]   wd_in,
  output logic [38:0]   rd_out
);

  logic [38:0] memory [2048];
  int macro = 0;
  int flip_row = 0;
  logic [255:0] flip_mask = '0;

  initial macro = sram_fault_pkg::macro_index($sformatf("%m"));

  // Apply pending flips ahead of the access
  always @(posedge clk) begin
    if (sram_fault_pkg::flips_pending[macro] != 0)
      while (sram_fault_pkg::next_flip(macro, flip_row, flip_mask))
        memory[flip_row[10:0]] = memory[flip_row[10:0]] ^ flip_mask[38:0];

    // Write plainly, or read through the stuck cells
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] = wd_in;
        sram_fault_pkg::note_write(macro, int'(addr_in));
      end else begin
        rd_out <= 39'(sram_fault_pkg::read_word(macro, int'(addr_in), 256'(memory[addr_in])));
      end
    end
  end

endmodule
