// Two-flop synchronizer that turns an asynchronous active-low reset into a synchronous active-high one.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,   // asynchronous
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // The port goes straight into the first flop, so both edges of the reset are retimed.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = ~second_stage;

endmodule
