// ----------------------------------------------------------------------
// odm_tail_store.sv
// Tail samples 256 to 287 of each hydrophone
// ----------------------------------------------------------------------

module odm_tail_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   write_en,
  input  logic [3:0]   write_zero,
  input  logic [31:0]  write_data,
  input  logic [3:0]   read_shift,
  output logic [127:0] tail_word
);

  // Each hydrophone's words form a ring of 32 that moves one word per
  // write or read, so a word is only ever taken from the ring's output.
  // A write enters at the far end, and every transform reads the ring
  // once round in word order, which leaves it as it was. The reset costs
  // nothing, because every flop of the kit has a reset pin, and saves a
  // tie cell per flop.
  for (genvar h = 0; h < 4; h++) begin : g_ring
    logic          ring_clk;
    logic [1023:0] ring;
    logic [31:0]   entry;

    odm_clock_gate u_ring_clock_gate (
      .clk         (clk),
      .enable      (write_en[h] | read_shift[h]),
      .test_enable (test_enable),
      .gclk        (ring_clk)
    );

    always_comb begin
      entry = ring[31:0];
      if (write_en[h]) begin
        entry = write_zero[h] ? 32'd0 : write_data;
      end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
      if (!rst_n)
        ring <= '0;
      else
        ring <= {entry, ring[1023:32]};
    end

    assign tail_word[32*h +: 32] = ring[31:0];
  end

endmodule
