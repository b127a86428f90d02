module svu_prf (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // live-value table, not reset: predicates keep their values through a core reset
  logic [255:0] live;
  logic         read_copy;
  logic         write_copy;

  assign read_copy = live[read_row];
  assign write_copy = read_enable && !read_copy;

  logic [1:0]      copy_read;
  logic [1:0]      copy_write;
  logic [1:0][7:0] copy_address;
  logic [1:0][31:0] copy_read_data;

  for (genvar c = 0; c < 2; c++) begin : copy
    assign copy_read[c] = read_enable && (read_copy == c[0]);
    assign copy_write[c] = write_enable && (write_copy == c[0]);
    assign copy_address[c] = copy_read[c] ? read_row : write_row;
  end

  svu_sram_256x32 u_copy0 (
    .clk        (clk),
    .enable     (copy_read[0] || copy_write[0]),
    .write      (copy_write[0]),
    .address    (copy_address[0]),
    .write_data (write_data),
    .read_data  (copy_read_data[0])
  );

  svu_sram_256x32 u_copy1 (
    .clk        (clk),
    .enable     (copy_read[1] || copy_write[1]),
    .write      (copy_write[1]),
    .address    (copy_address[1]),
    .write_data (write_data),
    .read_data  (copy_read_data[1])
  );

  always_ff @(posedge clk) begin
    if (write_enable) begin
      live[write_row] <= write_copy;
    end
  end

  // copy select in RD
  logic read_copy_q;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_copy_q <= read_copy;
    end
  end

  assign read_data = read_copy_q ? copy_read_data[1] : copy_read_data[0];

endmodule
