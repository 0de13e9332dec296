// Register file of ten macros

module exu_regfile (
  input  logic             clk,
  input  logic [4:0]       read_enable,
  input  logic [4:0][6:0]  read_register,
  output logic [4:0][63:0] read_data,
  input  logic [1:0]       write_enable,
  input  logic [1:0][5:0]  write_index,
  input  logic [1:0][63:0] write_data
);

  // Read ports in order: s0, s1, m0, m1, st
  logic [4:0]       read_odd;
  logic [4:0]       read_odd_q;
  logic [4:0]       read_enable_even;
  logic [4:0]       read_enable_odd;
  logic [4:0][63:0] data_even;
  logic [4:0][63:0] data_odd;

  // Read only the copy of the bank that holds the register
  for (genvar port = 0; port < 5; port++) begin : g_bank
    assign read_odd[port] = read_register[port][0];
  end

  assign read_enable_even = read_enable & ~read_odd;
  assign read_enable_odd = read_enable & read_odd;

  // Keep the bank of each read for the data select
  always_ff @(posedge clk) begin
    read_odd_q <= read_odd;
  end

  // Place one copy of each bank per read port, every copy of a bank on its write port
  exu_rf_macro u_ram_s0_even (
    .clk          (clk),
    .read_enable  (read_enable_even[0]),
    .read_index   (read_register[0][6:1]),
    .read_data    (data_even[0]),
    .write_enable (write_enable[0]),
    .write_index  (write_index[0]),
    .write_data   (write_data[0])
  );

  exu_rf_macro u_ram_s0_odd (
    .clk          (clk),
    .read_enable  (read_enable_odd[0]),
    .read_index   (read_register[0][6:1]),
    .read_data    (data_odd[0]),
    .write_enable (write_enable[1]),
    .write_index  (write_index[1]),
    .write_data   (write_data[1])
  );

  exu_rf_macro u_ram_s1_even (
    .clk          (clk),
    .read_enable  (read_enable_even[1]),
    .read_index   (read_register[1][6:1]),
    .read_data    (data_even[1]),
    .write_enable (write_enable[0]),
    .write_index  (write_index[0]),
    .write_data   (write_data[0])
  );

  exu_rf_macro u_ram_s1_odd (
    .clk          (clk),
    .read_enable  (read_enable_odd[1]),
    .read_index   (read_register[1][6:1]),
    .read_data    (data_odd[1]),
    .write_enable (write_enable[1]),
    .write_index  (write_index[1]),
    .write_data   (write_data[1])
  );

  exu_rf_macro u_ram_m0_even (
    .clk          (clk),
    .read_enable  (read_enable_even[2]),
    .read_index   (read_register[2][6:1]),
    .read_data    (data_even[2]),
    .write_enable (write_enable[0]),
    .write_index  (write_index[0]),
    .write_data   (write_data[0])
  );

  exu_rf_macro u_ram_m0_odd (
    .clk          (clk),
    .read_enable  (read_enable_odd[2]),
    .read_index   (read_register[2][6:1]),
    .read_data    (data_odd[2]),
    .write_enable (write_enable[1]),
    .write_index  (write_index[1]),
    .write_data   (write_data[1])
  );

  exu_rf_macro u_ram_m1_even (
    .clk          (clk),
    .read_enable  (read_enable_even[3]),
    .read_index   (read_register[3][6:1]),
    .read_data    (data_even[3]),
    .write_enable (write_enable[0]),
    .write_index  (write_index[0]),
    .write_data   (write_data[0])
  );

  exu_rf_macro u_ram_m1_odd (
    .clk          (clk),
    .read_enable  (read_enable_odd[3]),
    .read_index   (read_register[3][6:1]),
    .read_data    (data_odd[3]),
    .write_enable (write_enable[1]),
    .write_index  (write_index[1]),
    .write_data   (write_data[1])
  );

  exu_rf_macro u_ram_st_even (
    .clk          (clk),
    .read_enable  (read_enable_even[4]),
    .read_index   (read_register[4][6:1]),
    .read_data    (data_even[4]),
    .write_enable (write_enable[0]),
    .write_index  (write_index[0]),
    .write_data   (write_data[0])
  );

  exu_rf_macro u_ram_st_odd (
    .clk          (clk),
    .read_enable  (read_enable_odd[4]),
    .read_index   (read_register[4][6:1]),
    .read_data    (data_odd[4]),
    .write_enable (write_enable[1]),
    .write_index  (write_index[1]),
    .write_data   (write_data[1])
  );

  // Select the bank's data
  for (genvar port = 0; port < 5; port++) begin : g_select
    assign read_data[port] = (data_even[port] & {64{!read_odd_q[port]}}) | (data_odd[port] & {64{read_odd_q[port]}});
  end

endmodule
