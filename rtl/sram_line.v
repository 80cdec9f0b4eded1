// Line memory, 512 x 32
module sram_line (
  input  wire        clk,
  input  wire        read,
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata
);

  // Port 1 is unused. Its chip select is held high and its clock and
  // address low, from tie cells placed beside the macro.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~(read | write)),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
