// Register file macro

module exu_rf_macro (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_data
);

  // Hold the write mask high, every write is a whole word
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
