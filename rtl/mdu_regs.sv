// Register block: AHB-Lite slave on fabric_clk and its crossings to the core
module mdu_regs #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n_fabric,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n_core,

  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        cfg_enable,
  output logic        cfg_forward,
  output logic        cfg_bypass,
  output logic        cfg_count,
  output logic [5:0]  cfg_watermark,
  output logic        cfg_loaded,

  input  logic        desc_error,
  input  logic        store_error,
  input  logic        credit_error,
  output logic [2:0]  error_clear,
  input  logic        kernel_active,

  input  logic        ev_desc_error,
  input  logic        ev_kernel,
  input  logic [2:0]  ev_load_bypass,
  input  logic [2:0]  ev_load_memory,
  input  logic        ev_load_forward,
  input  logic [2:0]  ev_load_park,
  input  logic        ev_store_insert,
  input  logic        ev_store_drain
);

  logic             cfg_req_fabric;
  logic             cfg_req_core;
  logic             cfg_ack_core;
  logic             cfg_ack_fabric;
  logic [12:0]      cfg_data;
  logic             snap_req_core;
  logic             snap_req_fabric;
  logic             snap_ack_fabric;
  logic             snap_ack_core;
  logic [7:0][31:0] snap_counts;
  logic [4:0]       snap_status;

  // every access is taken as a word access
  logic unused_hsize;
  assign unused_hsize = ^ahb_hsize;

  mdu_regs_fabric #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_fabric (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .core_rst_n    (core_rst_n_fabric),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cfg_req       (cfg_req_fabric),
    .cfg_ack       (cfg_ack_fabric),
    .cfg_data      (cfg_data),
    .snap_req      (snap_req_fabric),
    .snap_ack      (snap_ack_fabric),
    .snap_counts   (snap_counts),
    .snap_status   (snap_status)
  );

  // handshake synchronisers
  mdu_sync u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req_fabric),
    .q   (cfg_req_core)
  );

  mdu_sync u_cfg_ack_sync (
    .clk (fabric_clk),
    .d   (cfg_ack_core),
    .q   (cfg_ack_fabric)
  );

  mdu_sync u_snap_req_sync (
    .clk (fabric_clk),
    .d   (snap_req_core),
    .q   (snap_req_fabric)
  );

  mdu_sync u_snap_ack_sync (
    .clk (core_clk),
    .d   (snap_ack_fabric),
    .q   (snap_ack_core)
  );

  mdu_regs_core #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fabric_rst_n    (fabric_rst_n_core),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req_core),
    .cfg_ack         (cfg_ack_core),
    .cfg_data        (cfg_data),
    .snap_req        (snap_req_core),
    .snap_ack        (snap_ack_core),
    .snap_counts     (snap_counts),
    .snap_status     (snap_status),
    .cfg_enable      (cfg_enable),
    .cfg_forward     (cfg_forward),
    .cfg_bypass      (cfg_bypass),
    .cfg_count       (cfg_count),
    .cfg_watermark   (cfg_watermark),
    .cfg_loaded      (cfg_loaded),
    .desc_error      (desc_error),
    .store_error     (store_error),
    .credit_error    (credit_error),
    .error_clear     (error_clear),
    .kernel_active   (kernel_active),
    .ev_desc_error   (ev_desc_error),
    .ev_kernel       (ev_kernel),
    .ev_load_bypass  (ev_load_bypass),
    .ev_load_memory  (ev_load_memory),
    .ev_load_forward (ev_load_forward),
    .ev_load_park    (ev_load_park),
    .ev_store_insert (ev_store_insert),
    .ev_store_drain  (ev_store_drain)
  );

endmodule
