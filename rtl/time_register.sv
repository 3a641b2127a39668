// Pin register for the NIC time.
module time_register (
  input  logic        clk,
  input  logic [31:0] nic_time,
  output logic [31:0] nic_time_q
);

  always_ff @(posedge clk) begin
    nic_time_q <= nic_time;
  end

endmodule
