// Meter state mirror and sync engine, top level.
module mtr_top (
  // NORTH
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        debit0_valid,
  output logic        debit0_ready,
  input  logic [11:0] debit0_meter,
  input  logic [15:0] debit0_length,
  input  logic [7:0]  debit0_tag,
  input  logic        debit1_valid,
  output logic        debit1_ready,
  input  logic [11:0] debit1_meter,
  input  logic [15:0] debit1_length,
  input  logic [7:0]  debit1_tag,
  output logic        verdict0_valid,
  output logic [7:0]  verdict0_tag,
  output logic        verdict0_exceed,
  output logic        verdict1_valid,
  output logic [7:0]  verdict1_tag,
  output logic        verdict1_exceed,
  // WEST
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  // SOUTH
  input  logic        peer0_rx_fwd,
  input  logic [31:0] peer0_rx_data,
  input  logic        peer0_rx_valid,
  output logic        peer0_tx_fwd,
  output logic [31:0] peer0_tx_data,
  output logic        peer0_tx_valid,
  input  logic        peer1_rx_fwd,
  input  logic [31:0] peer1_rx_data,
  input  logic        peer1_rx_valid,
  output logic        peer1_tx_fwd,
  output logic [31:0] peer1_tx_data,
  output logic        peer1_tx_valid,
  input  logic        peer2_rx_fwd,
  input  logic [31:0] peer2_rx_data,
  input  logic        peer2_rx_valid,
  output logic        peer2_tx_fwd,
  output logic [31:0] peer2_tx_data,
  output logic        peer2_tx_valid,
  input  logic        peer3_rx_fwd,
  input  logic [31:0] peer3_rx_data,
  input  logic        peer3_rx_valid,
  output logic        peer3_tx_fwd,
  output logic [31:0] peer3_tx_data,
  output logic        peer3_tx_valid,
  // EAST
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         core_clock;
  logic         fab_clock;
  logic         peer_tree_reset_n;
  logic         bank_reset_n;
  logic         control_reset_n;
  logic         fab_reset_n;

  logic         init_done;
  logic         merge_op_valid;
  logic [8:0]   merge_op_step;
  logic [143:0] merge_op_sum;
  logic [7:0]   bank_snapshot_valid;
  logic [127:0] bank_snapshot_delta;
  logic         meter_cmd_valid;
  logic         meter_cmd_write;
  logic [11:0]  meter_cmd_index;
  logic [21:0]  meter_cmd_tokens;
  logic [11:0]  meter_cmd_refill;
  logic [12:0]  meter_cmd_cap;
  logic         meter_cmd_done;
  logic [63:0]  meter_cmd_entry;
  logic         parity_error;
  logic [11:0]  parity_meter;

  logic         epoch_start;
  logic [15:0]  epoch_number;
  logic         step_valid;
  logic [8:0]   step_index;
  logic         sweep_active;
  logic         listening;
  logic         started;
  logic [3:0]   header_valid;
  logic [63:0]  header_number;

  logic         merge_read;
  logic [8:0]   merge_row;
  logic [3:0]   merge_valid;
  logic [3:0]   merge_good;
  logic [511:0] merge_data;
  logic         snapshot_valid;
  logic [127:0] snapshot_data;
  logic [3:0]   frame_mask;
  logic         merge_drained;

  logic         core_in_reset;
  logic         request_valid;
  logic [10:0]  request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         register_valid;
  logic [10:0]  register_address;
  logic         register_write;
  logic [31:0]  register_wdata;
  logic         register_done;
  logic [31:0]  register_rdata;

  logic [2:0]   die_id;
  logic [15:0]  epoch_length;
  logic [3:0]   config_valid;
  logic         config_write;
  logic [7:0]   config_addr;
  logic [31:0]  config_wdata;
  logic [3:0]   config_ack;
  logic [127:0] config_rdata;

  logic [3:0]   peer_core_rst_n;
  logic [3:0]   peer_merge_read;
  logic [35:0]  peer_merge_row;
  logic [3:0]   peer_merge_valid;
  logic [3:0]   peer_merge_good;
  logic [511:0] peer_merge_data;
  logic [3:0]   peer_snapshot_valid;
  logic [511:0] peer_snapshot_data;
  logic [3:0]   peer_epoch_start;
  logic [63:0]  peer_epoch_number;
  logic [31:0]  peer_epoch_die;
  logic [3:0]   peer_epoch_header_valid;
  logic [63:0]  peer_epoch_header_number;
  logic [3:0]   peer_config_valid;
  logic [3:0]   peer_config_write;
  logic [31:0]  peer_config_addr;
  logic [127:0] peer_config_wdata;
  logic [3:0]   peer_config_ack;
  logic [127:0] peer_config_rdata;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .core_clock        (core_clock),
    .fab_clock         (fab_clock),
    .peer_tree_reset_n (peer_tree_reset_n),
    .bank_reset_n      (bank_reset_n),
    .control_reset_n   (control_reset_n),
    .fab_reset_n       (fab_reset_n)
  );

  // BANKS
  bank_array u_banks (
    .clk              (core_clock),
    .reset_n          (bank_reset_n),
    .init_done        (init_done),
    .debit0_valid     (debit0_valid),
    .debit0_ready     (debit0_ready),
    .debit0_meter     (debit0_meter),
    .debit0_length    (debit0_length),
    .debit0_tag       (debit0_tag),
    .debit1_valid     (debit1_valid),
    .debit1_ready     (debit1_ready),
    .debit1_meter     (debit1_meter),
    .debit1_length    (debit1_length),
    .debit1_tag       (debit1_tag),
    .verdict0_valid   (verdict0_valid),
    .verdict0_tag     (verdict0_tag),
    .verdict0_exceed  (verdict0_exceed),
    .verdict1_valid   (verdict1_valid),
    .verdict1_tag     (verdict1_tag),
    .verdict1_exceed  (verdict1_exceed),
    .merge_op_valid   (merge_op_valid),
    .merge_op_step    (merge_op_step),
    .merge_op_sum     (merge_op_sum),
    .snapshot_valid   (bank_snapshot_valid),
    .snapshot_delta   (bank_snapshot_delta),
    .meter_cmd_valid  (meter_cmd_valid),
    .meter_cmd_write  (meter_cmd_write),
    .meter_cmd_index  (meter_cmd_index),
    .meter_cmd_tokens (meter_cmd_tokens),
    .meter_cmd_refill (meter_cmd_refill),
    .meter_cmd_cap    (meter_cmd_cap),
    .meter_cmd_done   (meter_cmd_done),
    .meter_cmd_entry  (meter_cmd_entry),
    .parity_error     (parity_error),
    .parity_meter     (parity_meter)
  );

  // EPOCH SEQUENCER
  epoch_sequencer u_epoch (
    .clk           (core_clock),
    .reset_n       (control_reset_n),
    .init_done     (init_done),
    .epoch_length  (epoch_length),
    .header_valid  (header_valid),
    .header_number (header_number),
    .merge_drained (merge_drained),
    .epoch_start   (epoch_start),
    .epoch_number  (epoch_number),
    .step_valid    (step_valid),
    .step_index    (step_index),
    .sweep_active  (sweep_active),
    .listening     (listening),
    .started       (started)
  );

  // MERGE ARRAY
  merge_array u_merge (
    .clk                 (core_clock),
    .reset_n             (control_reset_n),
    .epoch_start         (epoch_start),
    .step_valid          (step_valid),
    .step_index          (step_index),
    .merge_read          (merge_read),
    .merge_row           (merge_row),
    .merge_valid         (merge_valid),
    .merge_good          (merge_good),
    .merge_data          (merge_data),
    .merge_op_valid      (merge_op_valid),
    .merge_op_step       (merge_op_step),
    .merge_op_sum        (merge_op_sum),
    .bank_snapshot_valid (bank_snapshot_valid),
    .bank_snapshot_delta (bank_snapshot_delta),
    .snapshot_valid      (snapshot_valid),
    .snapshot_data       (snapshot_data),
    .frame_mask          (frame_mask),
    .drained             (merge_drained)
  );

  // AHB SLAVE
  ahb_slave u_ahb (
    .clk             (fab_clock),
    .reset_n         (fab_reset_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hrdata          (ahb_hrdata),
    .hresp           (ahb_hresp),
    .core_in_reset   (core_in_reset),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // REGISTER BRIDGE
  register_bridge u_bridge (
    .fab_clk          (fab_clock),
    .fab_reset_n      (fab_reset_n),
    .core_clk         (core_clock),
    .core_reset_n     (control_reset_n),
    .core_in_reset    (core_in_reset),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata),
    .register_valid   (register_valid),
    .register_address (register_address),
    .register_write   (register_write),
    .register_wdata   (register_wdata),
    .register_done    (register_done),
    .register_rdata   (register_rdata)
  );

  // REGISTER FILE
  register_file u_regs (
    .clk              (core_clock),
    .reset_n          (control_reset_n),
    .register_valid   (register_valid),
    .register_address (register_address),
    .register_write   (register_write),
    .register_wdata   (register_wdata),
    .register_done    (register_done),
    .register_rdata   (register_rdata),
    .die_id           (die_id),
    .epoch_length     (epoch_length),
    .epoch_number     (epoch_number),
    .sweep_active     (sweep_active),
    .listening        (listening),
    .started          (started),
    .init_done        (init_done),
    .frame_mask       (frame_mask),
    .meter_cmd_valid  (meter_cmd_valid),
    .meter_cmd_write  (meter_cmd_write),
    .meter_cmd_index  (meter_cmd_index),
    .meter_cmd_tokens (meter_cmd_tokens),
    .meter_cmd_refill (meter_cmd_refill),
    .meter_cmd_cap    (meter_cmd_cap),
    .meter_cmd_done   (meter_cmd_done),
    .meter_cmd_entry  (meter_cmd_entry),
    .parity_error     (parity_error),
    .parity_meter     (parity_meter),
    .config_valid     (config_valid),
    .config_write     (config_write),
    .config_addr      (config_addr),
    .config_wdata     (config_wdata),
    .config_ack       (config_ack),
    .config_rdata     (config_rdata)
  );

  // PARTITION BOUNDARY REGISTERS
  peer_boundary u_boundary0 (
    .clk                      (core_clock),
    .reset_n                  (control_reset_n),
    .tree_reset_n             (peer_tree_reset_n),
    .merge_read               (merge_read),
    .merge_row                (merge_row),
    .snapshot_valid           (snapshot_valid),
    .snapshot_data            (snapshot_data),
    .epoch_start              (epoch_start),
    .epoch_number             (epoch_number),
    .epoch_die                ({5'd0, die_id}),
    .config_valid             (config_valid[0]),
    .config_write             (config_write),
    .config_addr              (config_addr),
    .config_wdata             (config_wdata),
    .merge_valid              (merge_valid[0]),
    .merge_good               (merge_good[0]),
    .merge_data               (merge_data[127:0]),
    .epoch_header_valid       (header_valid[0]),
    .epoch_header_number      (header_number[15:0]),
    .config_ack               (config_ack[0]),
    .config_rdata             (config_rdata[31:0]),
    .peer_core_rst_n          (peer_core_rst_n[0]),
    .peer_merge_read          (peer_merge_read[0]),
    .peer_merge_row           (peer_merge_row[8:0]),
    .peer_merge_valid         (peer_merge_valid[0]),
    .peer_merge_good          (peer_merge_good[0]),
    .peer_merge_data          (peer_merge_data[127:0]),
    .peer_snapshot_valid      (peer_snapshot_valid[0]),
    .peer_snapshot_data       (peer_snapshot_data[127:0]),
    .peer_epoch_start         (peer_epoch_start[0]),
    .peer_epoch_number        (peer_epoch_number[15:0]),
    .peer_epoch_die           (peer_epoch_die[7:0]),
    .peer_epoch_header_valid  (peer_epoch_header_valid[0]),
    .peer_epoch_header_number (peer_epoch_header_number[15:0]),
    .peer_config_valid        (peer_config_valid[0]),
    .peer_config_write        (peer_config_write[0]),
    .peer_config_addr         (peer_config_addr[7:0]),
    .peer_config_wdata        (peer_config_wdata[31:0]),
    .peer_config_ack          (peer_config_ack[0]),
    .peer_config_rdata        (peer_config_rdata[31:0])
  );

  peer_boundary u_boundary1 (
    .clk                      (core_clock),
    .reset_n                  (control_reset_n),
    .tree_reset_n             (peer_tree_reset_n),
    .merge_read               (merge_read),
    .merge_row                (merge_row),
    .snapshot_valid           (snapshot_valid),
    .snapshot_data            (snapshot_data),
    .epoch_start              (epoch_start),
    .epoch_number             (epoch_number),
    .epoch_die                ({5'd0, die_id}),
    .config_valid             (config_valid[1]),
    .config_write             (config_write),
    .config_addr              (config_addr),
    .config_wdata             (config_wdata),
    .merge_valid              (merge_valid[1]),
    .merge_good               (merge_good[1]),
    .merge_data               (merge_data[255:128]),
    .epoch_header_valid       (header_valid[1]),
    .epoch_header_number      (header_number[31:16]),
    .config_ack               (config_ack[1]),
    .config_rdata             (config_rdata[63:32]),
    .peer_core_rst_n          (peer_core_rst_n[1]),
    .peer_merge_read          (peer_merge_read[1]),
    .peer_merge_row           (peer_merge_row[17:9]),
    .peer_merge_valid         (peer_merge_valid[1]),
    .peer_merge_good          (peer_merge_good[1]),
    .peer_merge_data          (peer_merge_data[255:128]),
    .peer_snapshot_valid      (peer_snapshot_valid[1]),
    .peer_snapshot_data       (peer_snapshot_data[255:128]),
    .peer_epoch_start         (peer_epoch_start[1]),
    .peer_epoch_number        (peer_epoch_number[31:16]),
    .peer_epoch_die           (peer_epoch_die[15:8]),
    .peer_epoch_header_valid  (peer_epoch_header_valid[1]),
    .peer_epoch_header_number (peer_epoch_header_number[31:16]),
    .peer_config_valid        (peer_config_valid[1]),
    .peer_config_write        (peer_config_write[1]),
    .peer_config_addr         (peer_config_addr[15:8]),
    .peer_config_wdata        (peer_config_wdata[63:32]),
    .peer_config_ack          (peer_config_ack[1]),
    .peer_config_rdata        (peer_config_rdata[63:32])
  );

  peer_boundary u_boundary2 (
    .clk                      (core_clock),
    .reset_n                  (control_reset_n),
    .tree_reset_n             (peer_tree_reset_n),
    .merge_read               (merge_read),
    .merge_row                (merge_row),
    .snapshot_valid           (snapshot_valid),
    .snapshot_data            (snapshot_data),
    .epoch_start              (epoch_start),
    .epoch_number             (epoch_number),
    .epoch_die                ({5'd0, die_id}),
    .config_valid             (config_valid[2]),
    .config_write             (config_write),
    .config_addr              (config_addr),
    .config_wdata             (config_wdata),
    .merge_valid              (merge_valid[2]),
    .merge_good               (merge_good[2]),
    .merge_data               (merge_data[383:256]),
    .epoch_header_valid       (header_valid[2]),
    .epoch_header_number      (header_number[47:32]),
    .config_ack               (config_ack[2]),
    .config_rdata             (config_rdata[95:64]),
    .peer_core_rst_n          (peer_core_rst_n[2]),
    .peer_merge_read          (peer_merge_read[2]),
    .peer_merge_row           (peer_merge_row[26:18]),
    .peer_merge_valid         (peer_merge_valid[2]),
    .peer_merge_good          (peer_merge_good[2]),
    .peer_merge_data          (peer_merge_data[383:256]),
    .peer_snapshot_valid      (peer_snapshot_valid[2]),
    .peer_snapshot_data       (peer_snapshot_data[383:256]),
    .peer_epoch_start         (peer_epoch_start[2]),
    .peer_epoch_number        (peer_epoch_number[47:32]),
    .peer_epoch_die           (peer_epoch_die[23:16]),
    .peer_epoch_header_valid  (peer_epoch_header_valid[2]),
    .peer_epoch_header_number (peer_epoch_header_number[47:32]),
    .peer_config_valid        (peer_config_valid[2]),
    .peer_config_write        (peer_config_write[2]),
    .peer_config_addr         (peer_config_addr[23:16]),
    .peer_config_wdata        (peer_config_wdata[95:64]),
    .peer_config_ack          (peer_config_ack[2]),
    .peer_config_rdata        (peer_config_rdata[95:64])
  );

  peer_boundary u_boundary3 (
    .clk                      (core_clock),
    .reset_n                  (control_reset_n),
    .tree_reset_n             (peer_tree_reset_n),
    .merge_read               (merge_read),
    .merge_row                (merge_row),
    .snapshot_valid           (snapshot_valid),
    .snapshot_data            (snapshot_data),
    .epoch_start              (epoch_start),
    .epoch_number             (epoch_number),
    .epoch_die                ({5'd0, die_id}),
    .config_valid             (config_valid[3]),
    .config_write             (config_write),
    .config_addr              (config_addr),
    .config_wdata             (config_wdata),
    .merge_valid              (merge_valid[3]),
    .merge_good               (merge_good[3]),
    .merge_data               (merge_data[511:384]),
    .epoch_header_valid       (header_valid[3]),
    .epoch_header_number      (header_number[63:48]),
    .config_ack               (config_ack[3]),
    .config_rdata             (config_rdata[127:96]),
    .peer_core_rst_n          (peer_core_rst_n[3]),
    .peer_merge_read          (peer_merge_read[3]),
    .peer_merge_row           (peer_merge_row[35:27]),
    .peer_merge_valid         (peer_merge_valid[3]),
    .peer_merge_good          (peer_merge_good[3]),
    .peer_merge_data          (peer_merge_data[511:384]),
    .peer_snapshot_valid      (peer_snapshot_valid[3]),
    .peer_snapshot_data       (peer_snapshot_data[511:384]),
    .peer_epoch_start         (peer_epoch_start[3]),
    .peer_epoch_number        (peer_epoch_number[63:48]),
    .peer_epoch_die           (peer_epoch_die[31:24]),
    .peer_epoch_header_valid  (peer_epoch_header_valid[3]),
    .peer_epoch_header_number (peer_epoch_header_number[63:48]),
    .peer_config_valid        (peer_config_valid[3]),
    .peer_config_write        (peer_config_write[3]),
    .peer_config_addr         (peer_config_addr[31:24]),
    .peer_config_wdata        (peer_config_wdata[127:96]),
    .peer_config_ack          (peer_config_ack[3]),
    .peer_config_rdata        (peer_config_rdata[127:96])
  );

  // PEER CHANNEL PARTITIONS
  mtr_peer u_peer0 (
    .core_clk            (core_clock),
    .core_rst_n          (peer_core_rst_n[0]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .merge_read          (peer_merge_read[0]),
    .merge_row           (peer_merge_row[8:0]),
    .merge_valid         (peer_merge_valid[0]),
    .merge_good          (peer_merge_good[0]),
    .merge_data          (peer_merge_data[127:0]),
    .snapshot_valid      (peer_snapshot_valid[0]),
    .snapshot_data       (peer_snapshot_data[127:0]),
    .epoch_start         (peer_epoch_start[0]),
    .epoch_number        (peer_epoch_number[15:0]),
    .epoch_die           (peer_epoch_die[7:0]),
    .epoch_header_valid  (peer_epoch_header_valid[0]),
    .epoch_header_number (peer_epoch_header_number[15:0]),
    .config_valid        (peer_config_valid[0]),
    .config_write        (peer_config_write[0]),
    .config_addr         (peer_config_addr[7:0]),
    .config_wdata        (peer_config_wdata[31:0]),
    .config_ack          (peer_config_ack[0]),
    .config_rdata        (peer_config_rdata[31:0]),
    .rx_fwd              (peer0_rx_fwd),
    .rx_data             (peer0_rx_data),
    .rx_valid            (peer0_rx_valid),
    .tx_fwd              (peer0_tx_fwd),
    .tx_data             (peer0_tx_data),
    .tx_valid            (peer0_tx_valid)
  );

  mtr_peer u_peer1 (
    .core_clk            (core_clock),
    .core_rst_n          (peer_core_rst_n[1]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .merge_read          (peer_merge_read[1]),
    .merge_row           (peer_merge_row[17:9]),
    .merge_valid         (peer_merge_valid[1]),
    .merge_good          (peer_merge_good[1]),
    .merge_data          (peer_merge_data[255:128]),
    .snapshot_valid      (peer_snapshot_valid[1]),
    .snapshot_data       (peer_snapshot_data[255:128]),
    .epoch_start         (peer_epoch_start[1]),
    .epoch_number        (peer_epoch_number[31:16]),
    .epoch_die           (peer_epoch_die[15:8]),
    .epoch_header_valid  (peer_epoch_header_valid[1]),
    .epoch_header_number (peer_epoch_header_number[31:16]),
    .config_valid        (peer_config_valid[1]),
    .config_write        (peer_config_write[1]),
    .config_addr         (peer_config_addr[15:8]),
    .config_wdata        (peer_config_wdata[63:32]),
    .config_ack          (peer_config_ack[1]),
    .config_rdata        (peer_config_rdata[63:32]),
    .rx_fwd              (peer1_rx_fwd),
    .rx_data             (peer1_rx_data),
    .rx_valid            (peer1_rx_valid),
    .tx_fwd              (peer1_tx_fwd),
    .tx_data             (peer1_tx_data),
    .tx_valid            (peer1_tx_valid)
  );

  mtr_peer u_peer2 (
    .core_clk            (core_clock),
    .core_rst_n          (peer_core_rst_n[2]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .merge_read          (peer_merge_read[2]),
    .merge_row           (peer_merge_row[26:18]),
    .merge_valid         (peer_merge_valid[2]),
    .merge_good          (peer_merge_good[2]),
    .merge_data          (peer_merge_data[383:256]),
    .snapshot_valid      (peer_snapshot_valid[2]),
    .snapshot_data       (peer_snapshot_data[383:256]),
    .epoch_start         (peer_epoch_start[2]),
    .epoch_number        (peer_epoch_number[47:32]),
    .epoch_die           (peer_epoch_die[23:16]),
    .epoch_header_valid  (peer_epoch_header_valid[2]),
    .epoch_header_number (peer_epoch_header_number[47:32]),
    .config_valid        (peer_config_valid[2]),
    .config_write        (peer_config_write[2]),
    .config_addr         (peer_config_addr[23:16]),
    .config_wdata        (peer_config_wdata[95:64]),
    .config_ack          (peer_config_ack[2]),
    .config_rdata        (peer_config_rdata[95:64]),
    .rx_fwd              (peer2_rx_fwd),
    .rx_data             (peer2_rx_data),
    .rx_valid            (peer2_rx_valid),
    .tx_fwd              (peer2_tx_fwd),
    .tx_data             (peer2_tx_data),
    .tx_valid            (peer2_tx_valid)
  );

  mtr_peer u_peer3 (
    .core_clk            (core_clock),
    .core_rst_n          (peer_core_rst_n[3]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .merge_read          (peer_merge_read[3]),
    .merge_row           (peer_merge_row[35:27]),
    .merge_valid         (peer_merge_valid[3]),
    .merge_good          (peer_merge_good[3]),
    .merge_data          (peer_merge_data[511:384]),
    .snapshot_valid      (peer_snapshot_valid[3]),
    .snapshot_data       (peer_snapshot_data[511:384]),
    .epoch_start         (peer_epoch_start[3]),
    .epoch_number        (peer_epoch_number[63:48]),
    .epoch_die           (peer_epoch_die[31:24]),
    .epoch_header_valid  (peer_epoch_header_valid[3]),
    .epoch_header_number (peer_epoch_header_number[63:48]),
    .config_valid        (peer_config_valid[3]),
    .config_write        (peer_config_write[3]),
    .config_addr         (peer_config_addr[31:24]),
    .config_wdata        (peer_config_wdata[127:96]),
    .config_ack          (peer_config_ack[3]),
    .config_rdata        (peer_config_rdata[127:96]),
    .rx_fwd              (peer3_rx_fwd),
    .rx_data             (peer3_rx_data),
    .rx_valid            (peer3_rx_valid),
    .tx_fwd              (peer3_tx_fwd),
    .tx_data             (peer3_tx_data),
    .tx_valid            (peer3_tx_valid)
  );

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched after placement, so their outputs are tied here.
  assign scan_out[19:16] = 4'd0;

endmodule
