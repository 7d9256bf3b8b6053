// FIFO SRAM wrapper

module mpx_fifo_ram (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_port0_data;

  // Write through port 0 and read through port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
