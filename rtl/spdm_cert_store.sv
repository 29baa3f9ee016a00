// Certificate store: 768 words in three single-port macros, a write winning over a read
module spdm_cert_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write port
  input  logic        cs_wr_en,
  input  logic [9:0]  cs_wr_addr,
  input  logic [63:0] cs_wr_data,

  // read port
  input  logic        cs_rd_en,
  input  logic [9:0]  cs_rd_addr,
  output logic [63:0] cs_rd_data
);

  logic [9:0]  addr;
  logic        access;
  logic        read;
  logic [2:0]  macro_enable;
  logic [1:0]  read_macro;
  logic [63:0] ram0_data;
  logic [63:0] ram1_data;
  logic [63:0] ram2_data;

  // one access a cycle, the write first
  assign addr = cs_wr_en ? cs_wr_addr : cs_rd_addr;
  assign access = cs_wr_en | cs_rd_en;
  assign read = cs_rd_en & ~cs_wr_en;

  assign macro_enable[0] = access && (addr[9:8] == 2'd0);
  assign macro_enable[1] = access && (addr[9:8] == 2'd1);
  assign macro_enable[2] = access && (addr[9:8] == 2'd2);

  spdm_ram_sp_256x64 u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write_en   (cs_wr_en),
    .addr       (addr[7:0]),
    .write_data (cs_wr_data),
    .read_data  (ram0_data)
  );

  spdm_ram_sp_256x64 u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write_en   (cs_wr_en),
    .addr       (addr[7:0]),
    .write_data (cs_wr_data),
    .read_data  (ram1_data)
  );

  spdm_ram_sp_256x64 u_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write_en   (cs_wr_en),
    .addr       (addr[7:0]),
    .write_data (cs_wr_data),
    .read_data  (ram2_data)
  );

  // read data select, 0 above word 767
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro <= 2'd3;
    end else if (read) begin
      read_macro <= cs_rd_addr[9:8];
    end
  end

  always_comb begin
    case (read_macro)
      2'd0: cs_rd_data = ram0_data;
      2'd1: cs_rd_data = ram1_data;
      2'd2: cs_rd_data = ram2_data;
      default: cs_rd_data = 64'd0;
    endcase
  end

endmodule
