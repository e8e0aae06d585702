// ===========================================================================
// seq_top.sv  Ping sequencer and card downlinks
// ===========================================================================

module seq_top
  import host_pkg::*;
(
  input  logic                clk_dl,
  input  logic                rst_dl,
  input  logic                rst_timebase,
  output logic [31:0]         n,

  output logic                cfg_req,
  input  logic                cfg_valid,
  input  logic [CFG_BITS-1:0] cfg_data,
  input  logic                run_valid,
  input  logic                run,
  input  logic [29:0]         start_index,
  output logic                start_late,
  output logic                desc_send,
  output logic [226:0]        desc_data,

  output logic [1:0]          dl_d0,
  output logic [1:0]          dl_d1
);

  logic        frame_load;
  logic [23:0] frame_fields;

  sequencer schedule (
    .clk_dl, .rst_dl, .rst_timebase, .n,
    .cfg_req, .cfg_valid, .cfg_data, .run_valid, .run, .start_index, .start_late,
    .desc_send, .desc_data, .frame_load, .frame_fields
  );

  downlink_tx downlink (
    .clk_dl, .rst_dl, .rst_timebase, .frame_load, .frame_fields, .dl_d0, .dl_d1
  );

endmodule
