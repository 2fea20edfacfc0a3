// 256x64 SRAM wrapper

module sram_256x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  // Hold the macro idle during scan shift
  wire macro_chip_enable = chip_enable & ~scan_en;
  wire macro_write_enable = write_enable & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_chip_enable)
  );

endmodule
