// Microcode store with in-band writes, instruction fetch and the first-word register.
// After every microcode or state write the word at CTRL.program_start is read
// again into the first-word register, which feeds the first instruction of
// each pixel without a fetch. A write takes the port first, then the
// re-read, then fetches.
module blend_ucode (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_enable,
  input  logic                        config_valid,
  input  logic                        write_valid,
  input  logic [7:0]                  write_address,
  input  logic [63:0]                 write_data,
  input  logic [7:0]                  program_start,
  input  logic                        fetch_valid,
  input  logic [7:0]                  fetch_address,
  output logic                        fetch_ready,
  output logic [63:0]                 fetched_word,
  output blend_pkg::instruction_t     first_word
);

  import blend_pkg::*;

  // First-word refresh
  logic refresh_pending;
  logic refresh_read;
  logic refresh_capture;

  assign refresh_read = refresh_pending & ~write_valid;
  assign fetch_ready = ~write_valid & ~refresh_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_pending <= 1'b0;
      refresh_capture <= 1'b0;
    end else begin
      refresh_pending <= config_valid | (refresh_pending & ~refresh_read);
      refresh_capture <= refresh_read;
    end
  end

  // SRAM port
  logic       enable;
  logic [7:0] address;

  assign enable = write_valid | refresh_read | fetch_valid;

  always_comb begin
    if (write_valid)
      address = write_address;
    else if (refresh_read)
      address = program_start;
    else
      address = fetch_address;
  end

  rop_sram_1p_256x64 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (enable),
    .wr_en       (write_valid),
    .addr        (address),
    .wr_data     (write_data),
    .rd_data     (fetched_word)
  );

  // First-word register
  logic first_clk;

  rop_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (refresh_capture),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= fetched_word[INSTRUCTION_BITS-1:0];
  end

endmodule
