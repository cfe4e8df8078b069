// Swale-DMC top level

module swale_dmc #(
  parameter int QUEUE_DEPTH = 32
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // request ports, channel n on port n
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [255:0] req_desc,

  // tag return
  output logic [3:0]   tag_valid,
  output logic [47:0]  tag_id,
  output logic [3:0]   tag_error,

  // DFI command and frequency interface
  output logic [55:0]  dfi_address,
  output logic [7:0]   dfi_cs,
  output logic [3:0]   dfi_reset_n,
  output logic [3:0]   dfi_wck_en,
  output logic [7:0]   dfi_wck_toggle,
  output logic [3:0]   dfi_init_start,
  input  logic [3:0]   dfi_init_complete,
  output logic [19:0]  dfi_frequency,
  output logic [3:0]   dfi_freq_fsp,

  // PHY delay and probe interface
  output logic [3:0]   phy_dly_load,
  output logic [15:0]  phy_dly_select,
  output logic [27:0]  phy_dly_code,
  output logic [3:0]   phy_probe_req,
  input  logic [3:0]   phy_probe_done,
  input  logic [7:0]   phy_probe_pass,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // frequency-switch request from the SoC clock controller
  input  logic         fsw_req,
  input  logic [2:0]   fsw_point,
  output logic         fsw_ack,
  output logic         fsw_error,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

endmodule
