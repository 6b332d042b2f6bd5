// Broadcast repeater stage

module acq_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ss_data_in,
  input  logic [8:0]  ss_addr_in,
  input  logic        ss_valid_in,
  input  logic        pass_start_in,
  input  logic        pass_first_in,
  input  logic        pass_last_in,
  input  logic [15:0] rate_base_in,
  input  logic [15:0] rate_step_in,
  output logic [31:0] ss_data_out,
  output logic [8:0]  ss_addr_out,
  output logic        ss_valid_out,
  output logic        pass_start_out,
  output logic        pass_first_out,
  output logic        pass_last_out,
  output logic [15:0] rate_base_out,
  output logic [15:0] rate_step_out
);

  // Repeat every signal one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_data_out <= '0;
      ss_addr_out <= '0;
      ss_valid_out <= 1'b0;
      pass_start_out <= 1'b0;
      pass_first_out <= 1'b0;
      pass_last_out <= 1'b0;
      rate_base_out <= '0;
      rate_step_out <= '0;
    end else begin
      ss_data_out <= ss_data_in;
      ss_addr_out <= ss_addr_in;
      ss_valid_out <= ss_valid_in;
      pass_start_out <= pass_start_in;
      pass_first_out <= pass_first_in;
      pass_last_out <= pass_last_in;
      rate_base_out <= rate_base_in;
      rate_step_out <= rate_step_in;
    end
  end

endmodule
