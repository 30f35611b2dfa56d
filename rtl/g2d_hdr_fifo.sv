// Header FIFO in a single-port RAM. Words are read ahead into a two-entry
// prefetch so that rd_valid and rd_data come from flops. A RAM read goes
// out whenever the RAM holds a word and the prefetch, counting the read in
// flight, has a free place, and a write takes only the cycles left over.
module g2d_hdr_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_last
);

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  level;
  logic [3:0]  read_count;
  logic        ram_empty;
  logic        fetch;
  logic        fetched;
  logic        write;
  logic        pop;
  logic [31:0] ram_data;
  logic        second_valid;
  logic [31:0] second_data;
  logic        head_load;
  logic        second_load;
  logic        write_clk;
  logic        read_clk;
  logic        level_clk;
  logic        count_clk;
  logic        head_clk;
  logic        second_clk;

  // Equal addresses always mean an empty RAM. The level stops at 256 words
  // in all, and a write to a RAM that holds words only gets a cycle in which
  // the prefetch and the read in flight already hold two, so the RAM alone
  // never reaches 256.
  assign ram_empty = write_address == read_address;
  assign fetch = ~rst & ~ram_empty & ~second_valid & ~(rd_valid & fetched);
  assign wr_ready = ~rst & ~level[8] & ~fetch;
  assign write = wr_valid & wr_ready;
  assign pop = rd_valid & rd_ready;
  assign rd_last = rd_valid & (&read_count);

  g2d_sram_256x32 u_ram (
    .clk   (clk),
    .ce    (write | fetch),
    .we    (write),
    .addr  (fetch ? read_address : write_address),
    .wdata (wr_data),
    .rdata (ram_data)
  );

  // write address
  g2d_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write | rst),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // read address
  g2d_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch | rst),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_address <= '0;
    end else begin
      read_address <= read_address + 8'd1;
    end
  end

  // words held
  g2d_clock_gate u_level_gate (
    .clk         (clk),
    .enable      ((write ^ pop) | rst),
    .test_enable (scan_mode),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (rst) begin
      level <= '0;
    end else if (write) begin
      level <= level + 9'd1;
    end else begin
      level <= level - 9'd1;
    end
  end

  // words read, for rd_last
  g2d_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 4'd1;
    end
  end

  // prefetch control
  assign head_load = (~rd_valid | pop) & (second_valid | fetched);
  assign second_load = fetched & rd_valid & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      rd_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      fetched <= fetch;
      rd_valid <= (rd_valid & ~pop) | second_valid | fetched;
      second_valid <= (second_valid & ~pop) | second_load;
    end
  end

  // prefetch head
  g2d_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rd_data <= second_valid ? second_data : ram_data;
  end

  // prefetch second entry
  g2d_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= ram_data;
  end

endmodule
