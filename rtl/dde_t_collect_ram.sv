// Collect RAM with its request, merge and read registers, placed beside the macro.
module dde_t_collect_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TREE FIRST PASS
  input  logic         tree_read,
  input  logic [7:0]   tree_address,

  // COLLECTOR
  input  logic         collect_request,
  input  logic         collect_write,
  input  logic [7:0]   collect_address,
  input  logic [255:0] collect_data,
  input  logic [1:0]   collect_keep,      // bit 0 keeps the old low half, bit 1 the old high half
  input  logic         collect_zero,      // old word reads as zero

  output logic [255:0] read_data
);

  logic         access;
  logic         write;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic         read_done;
  logic [255:0] macro_data;
  logic [255:0] old_word;
  logic [255:0] merged_word;
  logic         write_load;
  logic         write_clock;
  logic         read_clock;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access    <= 1'b0;
      write     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      access    <= tree_read | collect_request;
      write     <= collect_request & collect_write;
      read_done <= access & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_read)
      address <= tree_address;
    else
      address <= collect_address;
  end

  // MERGE
  // The macro has no write mask, so a partly filled word takes its other half from the read register.
  assign old_word = collect_zero ? '0 : read_data;

  assign merged_word[127:0]   = collect_keep[0] ? old_word[127:0] : collect_data[127:0];
  assign merged_word[255:128] = collect_keep[1] ? old_word[255:128] : collect_data[255:128];

  assign write_load = collect_request & collect_write;

  dde_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= merged_word;
  end

  // MACRO
  dde_sram_256x256 u_sram (
    .clk   (clk),
    .ce    (access),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (macro_data)
  );

  // READ REGISTER
  dde_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .reset   (~rst_n),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(tree_read && collect_request));
  end

endmodule
