// Ditchling-BFP top with the spine logic, the four probe lanes and the PLL
module bfp_top
  import bfp_pkg::*;
(
  // row stream and verdicts, west
  input  logic                   row_valid,
  output logic                   row_ready,
  input  logic [BEAT_BITS-1:0]   row_data,
  output logic                   verdict_valid,
  input  logic                   verdict_ready,
  output logic [1:0]             verdict_data,
  output logic                   core_clk_out,
  output logic                   core_rst_n_out,

  // fabric bus, north in and south out
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic [511:0]           bus_in_data,
  input  logic [31:0]            bus_in_sideband,
  output logic [511:0]           bus_out_data,
  output logic [31:0]            bus_out_sideband,

  // PLL control, south
  input  logic                   ref_clk,
  input  logic                   ref_rst_n,
  input  logic                   pll_enable,
  input  logic [1:0]             pll_bandwidth,
  input  logic [3:0]             pll_trim,
  output logic                   pll_locked,

  // core reset, south
  input  logic                   rst_n,

  // test, south
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BEAT_USED_BITS = BEAT_OPCODE_LSB + OPCODE_BITS;
  localparam int SAMPLE_INDEX_BITS = $clog2(ROB_ENTRIES / SAMPLE_INTERVAL);
  // Both west queues cover a three-cycle credit loop at full rate, with one entry to spare.
  localparam int BEAT_QUEUE_DEPTH = 4;
  localparam int VERDICT_DEPTH = 4;
  localparam int LANE_CHAINS = LANES * LANE_SCAN_CHAINS;

  // clocks and resets
  logic core_clk;
  logic pll_lock;
  logic pll_drive_enable;
  logic [1:0] pll_drive_bandwidth;
  logic [3:0] pll_drive_trim;
  logic reset_hold;
  logic core_reset;
  logic west_reset;
  logic fab_rst_sync_n;
  logic [31:0] station_sideband;
  logic [511:0] station_data;

  // west port and distributor
  logic beat_valid;
  logic [BEAT_USED_BITS-1:0] beat_data;
  logic beat_taken;
  logic head_config;
  logic [OPCODE_BITS-1:0] head_opcode;
  logic [4*KEY_BITS-1:0] head_keys;
  logic lanes_empty;
  logic [LANES-1:0] deal;
  logic [LANES-1:0] take_row1;
  logic [1:0][TAG_BITS-1:0] row_tags;
  logic [1:0] row_sampled;
  logic [1:0][FILTER_SLOTS-1:0] row_enables;
  logic pair_dealt;

  // configuration
  logic config_pop;
  logic cfg_send;
  logic [LANE_OPCODE_BITS-1:0] cfg_opcode;
  logic [LANE_ADDRESS_BITS-1:0] cfg_address;
  logic cfg_home;
  logic restart;
  logic mask_change;
  logic [FILTER_SLOTS-1:0] pushed_next;
  logic [FILTER_SLOTS-1:0] pushed;
  logic [COUNT_BITS-1:0] window_length;
  logic [COUNT_BITS-1:0] window_last;
  logic [COUNT_BITS-1:0] threshold;

  // reorder buffer and verdicts
  logic verdict_push;
  logic [1:0] verdict_bits;
  logic verdict_credit;
  logic [1:0] retired;
  logic rob_busy;

  // statistics
  logic sample_write;
  logic [SAMPLE_INDEX_BITS-1:0] sample_index;
  logic sample_parity;
  logic [LANES-1:0][SAMPLE_INDEX_BITS-1:0] result_index;
  logic stats_busy;
  logic vector_valid;
  logic [FILTER_SLOTS-1:0] vector;
  logic order_valid;
  logic [RANK_BITS*FILTER_SLOTS-1:0] order_rank;

  // lane port returns
  logic [LANES-1:0] row_credit;
  logic [LANES-1:0] cfg_credit;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0][TAG_BITS-1:0] result_tag;
  logic [LANES-1:0] result_pass;
  logic [LANES-1:0] result_sampled;
  logic [LANES-1:0][FILTER_SLOTS-1:0] result_filter_pass;

  // lane pins
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_row_valid;
  logic [LANES-1:0][KEY_BITS-1:0] lane_row_key0;
  logic [LANES-1:0][KEY_BITS-1:0] lane_row_key1;
  logic [LANES-1:0][TAG_BITS-1:0] lane_row_tag;
  logic [LANES-1:0] lane_row_sampled;
  logic [LANES-1:0][FILTER_SLOTS-1:0] lane_row_enable;
  logic [LANES-1:0] lane_row_credit;
  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0][TAG_BITS-1:0] lane_result_tag;
  logic [LANES-1:0] lane_result_pass;
  logic [LANES-1:0] lane_result_sampled;
  logic [LANES-1:0][FILTER_SLOTS-1:0] lane_result_filter_pass;
  logic [LANES-1:0] lane_cfg_valid;
  logic [LANES-1:0][LANE_OPCODE_BITS-1:0] lane_cfg_opcode;
  logic [LANES-1:0][LANE_ADDRESS_BITS-1:0] lane_cfg_address;
  logic [LANES-1:0][WORD_BITS-1:0] lane_cfg_data;
  logic [LANES-1:0] lane_cfg_credit;
  logic [LANES-1:0] lane_order_valid;
  logic [LANES-1:0][RANK_BITS*FILTER_SLOTS-1:0] lane_order_rank;

  // PLL and its control
  bfp_pll u_pll (
    .ref_clk  (ref_clk),
    .byp_clk  (scan_clk),
    .bypass   (scan_mode),
    .enable   (pll_drive_enable),
    .bandwidth(pll_drive_bandwidth),
    .trim     (pll_drive_trim),
    .clk_out  (core_clk),
    .lock     (pll_lock)
  );

  bfp_top_pll_control u_pll_control (
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .pll_enable     (pll_enable),
    .pll_bandwidth  (pll_bandwidth),
    .pll_trim       (pll_trim),
    .pll_lock       (pll_lock),
    .pll_locked     (pll_locked),
    .drive_enable   (pll_drive_enable),
    .drive_bandwidth(pll_drive_bandwidth),
    .drive_trim     (pll_drive_trim)
  );

  // The flow places the buffer of the forwarded clock.
  assign core_clk_out = core_clk;

  bfp_top_reset u_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .pll_lock  (pll_lock),
    .reset_hold(reset_hold),
    .core_reset(core_reset),
    .west_reset(west_reset)
  );

  // fabric bus stations
  bfp_sync #(
    .WIDTH(1)
  ) u_fab_sync (
    .clk     (fab_clk),
    .data_in (fab_rst_n),
    .data_out(fab_rst_sync_n)
  );

  bfp_top_station u_station_north (
    .clk         (fab_clk),
    .reset       (!fab_rst_sync_n),
    .in_data     (bus_in_data),
    .in_sideband (bus_in_sideband),
    .out_data    (station_data),
    .out_sideband(station_sideband)
  );

  bfp_top_station u_station_south (
    .clk         (fab_clk),
    .reset       (!fab_rst_sync_n),
    .in_data     (station_data),
    .in_sideband (station_sideband),
    .out_data    (bus_out_data),
    .out_sideband(bus_out_sideband)
  );

  // west port
  bfp_top_west_io #(
    .QUEUE_DEPTH  (BEAT_QUEUE_DEPTH),
    .VERDICT_DEPTH(VERDICT_DEPTH)
  ) u_west_io (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .west_reset    (west_reset),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data[BEAT_USED_BITS-1:0]),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .core_rst_n_out(core_rst_n_out),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_taken    (beat_taken),
    .verdict_push  (verdict_push),
    .verdict_bits  (verdict_bits),
    .verdict_credit(verdict_credit)
  );

  // distributor and configuration
  bfp_top_distributor #(
    .QUEUE_DEPTH(BEAT_QUEUE_DEPTH)
  ) u_distributor (
    .clk          (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_taken   (beat_taken),
    .head_config  (head_config),
    .head_opcode  (head_opcode),
    .head_keys    (head_keys),
    .config_pop   (config_pop),
    .cfg_home     (cfg_home),
    .restart      (restart),
    .mask_change  (mask_change),
    .pushed_next  (pushed_next),
    .window_last  (window_last),
    .lanes_empty  (lanes_empty),
    .row_credit   (row_credit),
    .result_valid (result_valid),
    .deal         (deal),
    .take_row1    (take_row1),
    .row_tags     (row_tags),
    .row_sampled  (row_sampled),
    .row_enables  (row_enables),
    .retired      (retired),
    .pair_dealt   (pair_dealt),
    .sample_write (sample_write),
    .sample_index (sample_index),
    .sample_parity(sample_parity),
    .vector_valid (vector_valid),
    .vector       (vector)
  );

  bfp_top_config u_config (
    .clk          (core_clk),
    .core_reset   (core_reset),
    .head_config  (head_config),
    .head_opcode  (head_opcode),
    .head_value   (head_keys[CFG_DATA_LSB +: COUNT_BITS]),
    .head_address (head_keys[CFG_WORD_LSB +: LANE_ADDRESS_BITS]),
    .head_slot    (head_keys[CFG_SLOT_LSB +: SLOT_BITS]),
    .lanes_empty  (lanes_empty),
    .rob_busy     (rob_busy),
    .stats_busy   (stats_busy),
    .config_pop   (config_pop),
    .cfg_credit   (cfg_credit),
    .cfg_send     (cfg_send),
    .cfg_opcode   (cfg_opcode),
    .cfg_address  (cfg_address),
    .cfg_home     (cfg_home),
    .restart      (restart),
    .mask_change  (mask_change),
    .pushed_next  (pushed_next),
    .pushed       (pushed),
    .window_length(window_length),
    .window_last  (window_last),
    .threshold    (threshold)
  );

  // reorder buffer
  bfp_top_rob #(
    .VERDICT_DEPTH(VERDICT_DEPTH)
  ) u_rob (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_pass   (result_pass),
    .pair_dealt    (pair_dealt),
    .pair_tag      (row_tags[0]),
    .verdict_push  (verdict_push),
    .verdict_bits  (verdict_bits),
    .verdict_credit(verdict_credit),
    .retired       (retired),
    .busy          (rob_busy)
  );

  // statistics and sort
  for (genvar l = 0; l < LANES; l++) begin : g_index
    assign result_index[l] = result_tag[l][TAG_BITS-1 -: SAMPLE_INDEX_BITS];
  end

  bfp_top_stats u_stats (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .result_valid      (result_valid),
    .result_sampled    (result_sampled),
    .result_index      (result_index),
    .result_filter_pass(result_filter_pass),
    .sample_write      (sample_write),
    .sample_index      (sample_index),
    .sample_parity     (sample_parity),
    .restart           (restart),
    .mask_change       (mask_change),
    .pushed            (pushed),
    .window_length     (window_length),
    .threshold         (threshold),
    .busy              (stats_busy),
    .vector_valid      (vector_valid),
    .vector            (vector),
    .order_valid       (order_valid),
    .order_rank        (order_rank)
  );

  // lane ports
  bfp_top_lane_port u_lane_port_nw (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .reset_hold             (reset_hold),
    .scan_en                (scan_en),
    .deal                   (deal[0]),
    .take_row1              (take_row1[0]),
    .head_keys              (head_keys),
    .row_tags               (row_tags),
    .row_sampled            (row_sampled),
    .row_enables            (row_enables),
    .cfg_send               (cfg_send),
    .cfg_opcode             (cfg_opcode),
    .cfg_address            (cfg_address),
    .order_valid            (order_valid),
    .order_rank             (order_rank),
    .row_credit             (row_credit[0]),
    .cfg_credit             (cfg_credit[0]),
    .result_valid           (result_valid[0]),
    .result_tag             (result_tag[0]),
    .result_pass            (result_pass[0]),
    .result_sampled         (result_sampled[0]),
    .result_filter_pass     (result_filter_pass[0]),
    .lane_rst_n             (lane_rst_n[0]),
    .lane_row_valid         (lane_row_valid[0]),
    .lane_row_key0          (lane_row_key0[0]),
    .lane_row_key1          (lane_row_key1[0]),
    .lane_row_tag           (lane_row_tag[0]),
    .lane_row_sampled       (lane_row_sampled[0]),
    .lane_row_enable        (lane_row_enable[0]),
    .lane_row_credit        (lane_row_credit[0]),
    .lane_result_valid      (lane_result_valid[0]),
    .lane_result_tag        (lane_result_tag[0]),
    .lane_result_pass       (lane_result_pass[0]),
    .lane_result_sampled    (lane_result_sampled[0]),
    .lane_result_filter_pass(lane_result_filter_pass[0]),
    .lane_cfg_valid         (lane_cfg_valid[0]),
    .lane_cfg_opcode        (lane_cfg_opcode[0]),
    .lane_cfg_address       (lane_cfg_address[0]),
    .lane_cfg_data          (lane_cfg_data[0]),
    .lane_cfg_credit        (lane_cfg_credit[0]),
    .lane_order_valid       (lane_order_valid[0]),
    .lane_order_rank        (lane_order_rank[0])
  );

  bfp_top_lane_port u_lane_port_ne (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .reset_hold             (reset_hold),
    .scan_en                (scan_en),
    .deal                   (deal[1]),
    .take_row1              (take_row1[1]),
    .head_keys              (head_keys),
    .row_tags               (row_tags),
    .row_sampled            (row_sampled),
    .row_enables            (row_enables),
    .cfg_send               (cfg_send),
    .cfg_opcode             (cfg_opcode),
    .cfg_address            (cfg_address),
    .order_valid            (order_valid),
    .order_rank             (order_rank),
    .row_credit             (row_credit[1]),
    .cfg_credit             (cfg_credit[1]),
    .result_valid           (result_valid[1]),
    .result_tag             (result_tag[1]),
    .result_pass            (result_pass[1]),
    .result_sampled         (result_sampled[1]),
    .result_filter_pass     (result_filter_pass[1]),
    .lane_rst_n             (lane_rst_n[1]),
    .lane_row_valid         (lane_row_valid[1]),
    .lane_row_key0          (lane_row_key0[1]),
    .lane_row_key1          (lane_row_key1[1]),
    .lane_row_tag           (lane_row_tag[1]),
    .lane_row_sampled       (lane_row_sampled[1]),
    .lane_row_enable        (lane_row_enable[1]),
    .lane_row_credit        (lane_row_credit[1]),
    .lane_result_valid      (lane_result_valid[1]),
    .lane_result_tag        (lane_result_tag[1]),
    .lane_result_pass       (lane_result_pass[1]),
    .lane_result_sampled    (lane_result_sampled[1]),
    .lane_result_filter_pass(lane_result_filter_pass[1]),
    .lane_cfg_valid         (lane_cfg_valid[1]),
    .lane_cfg_opcode        (lane_cfg_opcode[1]),
    .lane_cfg_address       (lane_cfg_address[1]),
    .lane_cfg_data          (lane_cfg_data[1]),
    .lane_cfg_credit        (lane_cfg_credit[1]),
    .lane_order_valid       (lane_order_valid[1]),
    .lane_order_rank        (lane_order_rank[1])
  );

  bfp_top_lane_port u_lane_port_sw (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .reset_hold             (reset_hold),
    .scan_en                (scan_en),
    .deal                   (deal[2]),
    .take_row1              (take_row1[2]),
    .head_keys              (head_keys),
    .row_tags               (row_tags),
    .row_sampled            (row_sampled),
    .row_enables            (row_enables),
    .cfg_send               (cfg_send),
    .cfg_opcode             (cfg_opcode),
    .cfg_address            (cfg_address),
    .order_valid            (order_valid),
    .order_rank             (order_rank),
    .row_credit             (row_credit[2]),
    .cfg_credit             (cfg_credit[2]),
    .result_valid           (result_valid[2]),
    .result_tag             (result_tag[2]),
    .result_pass            (result_pass[2]),
    .result_sampled         (result_sampled[2]),
    .result_filter_pass     (result_filter_pass[2]),
    .lane_rst_n             (lane_rst_n[2]),
    .lane_row_valid         (lane_row_valid[2]),
    .lane_row_key0          (lane_row_key0[2]),
    .lane_row_key1          (lane_row_key1[2]),
    .lane_row_tag           (lane_row_tag[2]),
    .lane_row_sampled       (lane_row_sampled[2]),
    .lane_row_enable        (lane_row_enable[2]),
    .lane_row_credit        (lane_row_credit[2]),
    .lane_result_valid      (lane_result_valid[2]),
    .lane_result_tag        (lane_result_tag[2]),
    .lane_result_pass       (lane_result_pass[2]),
    .lane_result_sampled    (lane_result_sampled[2]),
    .lane_result_filter_pass(lane_result_filter_pass[2]),
    .lane_cfg_valid         (lane_cfg_valid[2]),
    .lane_cfg_opcode        (lane_cfg_opcode[2]),
    .lane_cfg_address       (lane_cfg_address[2]),
    .lane_cfg_data          (lane_cfg_data[2]),
    .lane_cfg_credit        (lane_cfg_credit[2]),
    .lane_order_valid       (lane_order_valid[2]),
    .lane_order_rank        (lane_order_rank[2])
  );

  bfp_top_lane_port u_lane_port_se (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .reset_hold             (reset_hold),
    .scan_en                (scan_en),
    .deal                   (deal[3]),
    .take_row1              (take_row1[3]),
    .head_keys              (head_keys),
    .row_tags               (row_tags),
    .row_sampled            (row_sampled),
    .row_enables            (row_enables),
    .cfg_send               (cfg_send),
    .cfg_opcode             (cfg_opcode),
    .cfg_address            (cfg_address),
    .order_valid            (order_valid),
    .order_rank             (order_rank),
    .row_credit             (row_credit[3]),
    .cfg_credit             (cfg_credit[3]),
    .result_valid           (result_valid[3]),
    .result_tag             (result_tag[3]),
    .result_pass            (result_pass[3]),
    .result_sampled         (result_sampled[3]),
    .result_filter_pass     (result_filter_pass[3]),
    .lane_rst_n             (lane_rst_n[3]),
    .lane_row_valid         (lane_row_valid[3]),
    .lane_row_key0          (lane_row_key0[3]),
    .lane_row_key1          (lane_row_key1[3]),
    .lane_row_tag           (lane_row_tag[3]),
    .lane_row_sampled       (lane_row_sampled[3]),
    .lane_row_enable        (lane_row_enable[3]),
    .lane_row_credit        (lane_row_credit[3]),
    .lane_result_valid      (lane_result_valid[3]),
    .lane_result_tag        (lane_result_tag[3]),
    .lane_result_pass       (lane_result_pass[3]),
    .lane_result_sampled    (lane_result_sampled[3]),
    .lane_result_filter_pass(lane_result_filter_pass[3]),
    .lane_cfg_valid         (lane_cfg_valid[3]),
    .lane_cfg_opcode        (lane_cfg_opcode[3]),
    .lane_cfg_address       (lane_cfg_address[3]),
    .lane_cfg_data          (lane_cfg_data[3]),
    .lane_cfg_credit        (lane_cfg_credit[3]),
    .lane_order_valid       (lane_order_valid[3]),
    .lane_order_rank        (lane_order_rank[3])
  );

  // probe lanes
  bfp_lane u_lane_nw (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[0]),
    .row_valid         (lane_row_valid[0]),
    .row_key0          (lane_row_key0[0]),
    .row_key1          (lane_row_key1[0]),
    .row_tag           (lane_row_tag[0]),
    .row_sampled       (lane_row_sampled[0]),
    .row_enable        (lane_row_enable[0]),
    .row_credit        (lane_row_credit[0]),
    .result_valid      (lane_result_valid[0]),
    .result_tag        (lane_result_tag[0]),
    .result_pass       (lane_result_pass[0]),
    .result_sampled    (lane_result_sampled[0]),
    .result_filter_pass(lane_result_filter_pass[0]),
    .cfg_valid         (lane_cfg_valid[0]),
    .cfg_opcode        (lane_cfg_opcode[0]),
    .cfg_address       (lane_cfg_address[0]),
    .cfg_data          (lane_cfg_data[0]),
    .cfg_credit        (lane_cfg_credit[0]),
    .order_valid       (lane_order_valid[0]),
    .order_rank        (lane_order_rank[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  bfp_lane u_lane_ne (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[1]),
    .row_valid         (lane_row_valid[1]),
    .row_key0          (lane_row_key0[1]),
    .row_key1          (lane_row_key1[1]),
    .row_tag           (lane_row_tag[1]),
    .row_sampled       (lane_row_sampled[1]),
    .row_enable        (lane_row_enable[1]),
    .row_credit        (lane_row_credit[1]),
    .result_valid      (lane_result_valid[1]),
    .result_tag        (lane_result_tag[1]),
    .result_pass       (lane_result_pass[1]),
    .result_sampled    (lane_result_sampled[1]),
    .result_filter_pass(lane_result_filter_pass[1]),
    .cfg_valid         (lane_cfg_valid[1]),
    .cfg_opcode        (lane_cfg_opcode[1]),
    .cfg_address       (lane_cfg_address[1]),
    .cfg_data          (lane_cfg_data[1]),
    .cfg_credit        (lane_cfg_credit[1]),
    .order_valid       (lane_order_valid[1]),
    .order_rank        (lane_order_rank[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  bfp_lane u_lane_sw (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[2]),
    .row_valid         (lane_row_valid[2]),
    .row_key0          (lane_row_key0[2]),
    .row_key1          (lane_row_key1[2]),
    .row_tag           (lane_row_tag[2]),
    .row_sampled       (lane_row_sampled[2]),
    .row_enable        (lane_row_enable[2]),
    .row_credit        (lane_row_credit[2]),
    .result_valid      (lane_result_valid[2]),
    .result_tag        (lane_result_tag[2]),
    .result_pass       (lane_result_pass[2]),
    .result_sampled    (lane_result_sampled[2]),
    .result_filter_pass(lane_result_filter_pass[2]),
    .cfg_valid         (lane_cfg_valid[2]),
    .cfg_opcode        (lane_cfg_opcode[2]),
    .cfg_address       (lane_cfg_address[2]),
    .cfg_data          (lane_cfg_data[2]),
    .cfg_credit        (lane_cfg_credit[2]),
    .order_valid       (lane_order_valid[2]),
    .order_rank        (lane_order_rank[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  bfp_lane u_lane_se (
    .clk               (core_clk),
    .rst_n             (lane_rst_n[3]),
    .row_valid         (lane_row_valid[3]),
    .row_key0          (lane_row_key0[3]),
    .row_key1          (lane_row_key1[3]),
    .row_tag           (lane_row_tag[3]),
    .row_sampled       (lane_row_sampled[3]),
    .row_enable        (lane_row_enable[3]),
    .row_credit        (lane_row_credit[3]),
    .result_valid      (lane_result_valid[3]),
    .result_tag        (lane_result_tag[3]),
    .result_pass       (lane_result_pass[3]),
    .result_sampled    (lane_result_sampled[3]),
    .result_filter_pass(lane_result_filter_pass[3]),
    .cfg_valid         (lane_cfg_valid[3]),
    .cfg_opcode        (lane_cfg_opcode[3]),
    .cfg_address       (lane_cfg_address[3]),
    .cfg_data          (lane_cfg_data[3]),
    .cfg_credit        (lane_cfg_credit[3]),
    .order_valid       (lane_order_valid[3]),
    .order_rank        (lane_order_rank[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:LANE_CHAINS] = '0;

endmodule
