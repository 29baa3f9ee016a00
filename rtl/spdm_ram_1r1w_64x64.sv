// Field-element memory: one read and one write port, clock stopped when idle
module spdm_ram_1r1w_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  logic ram_clk;

  spdm_clock_gate u_cg (
    .clk         (clk),
    .enable      (read_en | write_en),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (ram_clk),
    .wclk      (ram_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
