module svu_vrf_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_row,
  input  logic         pipe_write,
  input  logic [5:0]   pipe_row,
  input  logic [255:0] pipe_data,
  input  logic         side0_write,
  input  logic [5:0]   side0_row,
  input  logic [255:0] side0_data,
  input  logic         side1_write,
  input  logic [5:0]   side1_row,
  input  logic [255:0] side1_data,
  output logic [255:0] read_data
);

  // live-value table, one bit per row: the copy that holds the row's value
  logic [63:0] live;
  logic        read_copy;

  assign read_copy = live[read_row];

  // write steering
  logic first_pipe;
  logic first_side0;
  logic first_side1;
  logic second_side0;
  logic second_side1;
  logic first_to_copy1;

  assign first_pipe = pipe_write;
  assign first_side0 = !pipe_write && side0_write;
  assign first_side1 = !pipe_write && !side0_write && side1_write;
  assign second_side0 = pipe_write && side0_write;
  assign second_side1 = (pipe_write || side0_write) && side1_write;

  // a read takes its copy, so the write goes to the other one
  assign first_to_copy1 = read_enable && !read_copy;

  logic [1:0] take_pipe;
  logic [1:0] take_side0;
  logic [1:0] take_side1;

  assign take_pipe[0] = first_pipe && !first_to_copy1;
  assign take_pipe[1] = first_pipe && first_to_copy1;
  assign take_side0[0] = first_side0 && !first_to_copy1;
  assign take_side0[1] = (first_side0 && first_to_copy1) || second_side0;
  assign take_side1[0] = first_side1 && !first_to_copy1;
  assign take_side1[1] = (first_side1 && first_to_copy1) || second_side1;

  // copies
  logic [1:0]         copy_read;
  logic [1:0]         copy_write;
  logic [1:0][5:0]    copy_address;
  logic [1:0][255:0]  copy_write_data;
  logic [1:0][255:0]  copy_read_data;

  for (genvar c = 0; c < 2; c++) begin : copy
    assign copy_read[c] = read_enable && (read_copy == c[0]);
    assign copy_write[c] = take_pipe[c] || take_side0[c] || take_side1[c];

    always_comb begin
      copy_address[c] = ({6{take_pipe[c]}} & pipe_row) | ({6{take_side0[c]}} & side0_row) | ({6{take_side1[c]}} & side1_row);
      if (copy_read[c]) begin
        copy_address[c] = read_row;
      end
    end

    assign copy_write_data[c] = ({256{take_pipe[c]}} & pipe_data) | ({256{take_side0[c]}} & side0_data) | ({256{take_side1[c]}} & side1_data);
  end

  svu_sram_64x256 u_copy0 (
    .clk        (clk),
    .enable     (copy_read[0] || copy_write[0]),
    .write      (copy_write[0]),
    .address    (copy_address[0]),
    .write_data (copy_write_data[0]),
    .read_data  (copy_read_data[0])
  );

  svu_sram_64x256 u_copy1 (
    .clk        (clk),
    .enable     (copy_read[1] || copy_write[1]),
    .write      (copy_write[1]),
    .address    (copy_address[1]),
    .write_data (copy_write_data[1]),
    .read_data  (copy_read_data[1])
  );

  // live-value update; the table is not reset because the registers keep their values through a core reset
  always_ff @(posedge clk) begin
    for (int row = 0; row < 64; row++) begin
      if (pipe_write && (pipe_row == 6'(row))) begin
        live[row] <= take_pipe[1];
      end
      else if (side0_write && (side0_row == 6'(row))) begin
        live[row] <= take_side0[1];
      end
      else if (side1_write && (side1_row == 6'(row))) begin
        live[row] <= take_side1[1];
      end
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
