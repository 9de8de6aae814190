module pse_divide_step (
  input  logic [10:0] remainder,
  input  logic        dividend_bit,
  input  logic [10:0] divisor,
  output logic [10:0] next_remainder,
  output logic        quotient_bit
);

  logic [11:0] shifted;
  logic [12:0] difference;

  assign shifted = {remainder, dividend_bit};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign quotient_bit = ~difference[12];
  assign next_remainder = quotient_bit ? difference[10:0] : shifted[10:0];

endmodule
