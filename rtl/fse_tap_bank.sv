// Tap bank of the filter, a ring of tap pairs in flops that rotates one pair per engine step.
module fse_tap_bank #(
  parameter int N = 16,
  parameter int WRITE_POSITION = 5,   // N - L - M
  parameter int INITIAL_OFFSET = 3    // position of pair 0 after an initialisation
) (
  input  logic               clk,              // engine clock
  input  logic               init,             // core reset or enable: tap N = 1.0, others 0
  output logic signed [13:0] filter_even_re,   // c14 of the pair at position N-1, one step past the head
  output logic signed [13:0] filter_even_im,
  output logic signed [13:0] filter_odd_re,
  output logic signed [13:0] filter_odd_im,
  output logic signed [17:0] leak_even_re,     // pair at WRITE_POSITION + 2, for the leak of the update
  output logic signed [17:0] leak_even_im,
  output logic signed [17:0] leak_odd_re,
  output logic signed [17:0] leak_odd_im,
  output logic signed [17:0] update_even_re,   // pair at WRITE_POSITION + 1, read by the update lanes
  output logic signed [17:0] update_even_im,
  output logic signed [17:0] update_odd_re,
  output logic signed [17:0] update_odd_im,
  input  logic signed [17:0] written_even_re,  // new pair for WRITE_POSITION
  input  logic signed [17:0] written_even_im,
  input  logic signed [17:0] written_odd_re,
  input  logic signed [17:0] written_odd_im
);

  localparam int READ_POSITION = (WRITE_POSITION + 1) % N;
  localparam int LEAK_POSITION = (WRITE_POSITION + 2) % N;
  localparam int CENTRE_POSITION = (N / 2 + INITIAL_OFFSET) % N;

  logic signed [17:0] even_re [N];
  logic signed [17:0] even_im [N];
  logic signed [17:0] odd_re [N];
  logic signed [17:0] odd_im [N];

  // ROTATION AND WRITE-BACK
  for (genvar p = 0; p < N; p++) begin : g_position
    localparam int NEXT = (p + 1) % N;

    always_ff @(posedge clk) begin
      if (init) begin
        even_re[p] <= (p == CENTRE_POSITION) ? 18'sd65536 : 18'sd0;
        even_im[p] <= 18'sd0;
        odd_re[p] <= 18'sd0;
        odd_im[p] <= 18'sd0;
      end else if (p == WRITE_POSITION) begin
        even_re[p] <= written_even_re;
        even_im[p] <= written_even_im;
        odd_re[p] <= written_odd_re;
        odd_im[p] <= written_odd_im;
      end else begin
        even_re[p] <= even_re[NEXT];
        even_im[p] <= even_im[NEXT];
        odd_re[p] <= odd_re[NEXT];
        odd_im[p] <= odd_im[NEXT];
      end
    end
  end

  // READ PORTS
  assign filter_even_re = even_re[N - 1][17:4];
  assign filter_even_im = even_im[N - 1][17:4];
  assign filter_odd_re = odd_re[N - 1][17:4];
  assign filter_odd_im = odd_im[N - 1][17:4];

  assign leak_even_re = even_re[LEAK_POSITION];
  assign leak_even_im = even_im[LEAK_POSITION];
  assign leak_odd_re = odd_re[LEAK_POSITION];
  assign leak_odd_im = odd_im[LEAK_POSITION];

  assign update_even_re = even_re[READ_POSITION];
  assign update_even_im = even_im[READ_POSITION];
  assign update_odd_re = odd_re[READ_POSITION];
  assign update_odd_im = odd_im[READ_POSITION];

endmodule
