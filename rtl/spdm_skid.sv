// Two-entry valid/ready register slice with in_ready and out_valid from flops
module spdm_skid #(
  parameter int WIDTH = 64,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;

  // nothing moves while the logic behind the slice is in reset
  assign in_ready = rst_n & ~spare_valid;
  assign out_valid = rst_n & main_valid;
  assign out_data = main_data;

  assign take = in_valid & in_ready;
  assign advance = ~main_valid | out_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // Data. With CLEAR_DATA an entry holds zero once its beat has moved on, so a slice that
  // carries key or nonce words keeps no copy of a beat after it has been used.
  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= spare_valid ? spare_data : (CLEAR_DATA && !take ? '0 : in_data);
    end
    if (take && !advance) begin
      spare_data <= in_data;
    end else if (CLEAR_DATA && advance) begin
      spare_data <= '0;
    end
  end

endmodule
