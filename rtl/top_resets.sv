// Reset synchronizers

module top_resets (
  input  logic clk_core,
  input  logic clk_fe,
  input  logic rst_core_n,
  input  logic rst_fe_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic stream_fe_rst_n,
  output logic stream_live,
  output logic core_live_fe
);

  logic stream_pins_n;
  logic stream_core_rst_n;

  // Core domain
  acq_reset_sync u_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Stream, in reset while either domain is
  assign stream_pins_n = rst_core_n & rst_fe_n;

  acq_reset_sync u_stream_core (
    .clk        (clk_core),
    .rst_n      (stream_pins_n),
    .test_mode  (test_mode),
    .rst_sync_n (stream_core_rst_n)
  );

  acq_reset_sync u_stream_fe (
    .clk        (clk_fe),
    .rst_n      (stream_pins_n),
    .test_mode  (test_mode),
    .rst_sync_n (stream_fe_rst_n)
  );

  // Stream state as a plain signal in clk_core
  // The stream reset asserts asynchronously, so pass it through a synchronizer before logic samples it.
  acq_sync2 u_stream_live (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (stream_core_rst_n),
    .sync_out (stream_live)
  );

  // Core side's release as seen in clk_fe
  acq_sync2 u_core_live (
    .clk      (clk_fe),
    .rst_n    (stream_fe_rst_n),
    .async_in (stream_core_rst_n),
    .sync_out (core_live_fe)
  );

endmodule
