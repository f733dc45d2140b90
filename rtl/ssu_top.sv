// ============================================================================
// ssu_top.sv : scatter scheduler subsystem top level
// ============================================================================

module ssu_top (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Ingress 0
  input  logic         ing0_valid,
  input  logic [63:0]  ing0_addr,
  input  logic [63:0]  ing0_data,
  input  logic [7:0]   ing0_be,
  output logic         ing0_credit,

  // Ingress 1
  input  logic         ing1_valid,
  input  logic [63:0]  ing1_addr,
  input  logic [63:0]  ing1_data,
  input  logic [7:0]   ing1_be,
  output logic         ing1_credit,

  // Ingress 2
  input  logic         ing2_valid,
  input  logic [63:0]  ing2_addr,
  input  logic [63:0]  ing2_data,
  input  logic [7:0]   ing2_be,
  output logic         ing2_credit,

  // Ingress 3
  input  logic         ing3_valid,
  input  logic [63:0]  ing3_addr,
  input  logic [63:0]  ing3_data,
  input  logic [7:0]   ing3_be,
  output logic         ing3_credit,

  // Egress 0
  output logic         eg0_valid,
  output logic [255:0] eg0_data,
  output logic [31:0]  eg0_mask,
  output logic [39:0]  eg0_cmd,
  input  logic         eg0_ready,
  input  logic [4:0]   eg0_pre,

  // Egress 1
  output logic         eg1_valid,
  output logic [255:0] eg1_data,
  output logic [31:0]  eg1_mask,
  output logic [39:0]  eg1_cmd,
  input  logic         eg1_ready,
  input  logic [4:0]   eg1_pre,

  // Egress 2
  output logic         eg2_valid,
  output logic [255:0] eg2_data,
  output logic [31:0]  eg2_mask,
  output logic [39:0]  eg2_cmd,
  input  logic         eg2_ready,
  input  logic [4:0]   eg2_pre,

  // Egress 3
  output logic         eg3_valid,
  output logic [255:0] eg3_data,
  output logic [31:0]  eg3_mask,
  output logic [39:0]  eg3_cmd,
  input  logic         eg3_ready,
  input  logic [4:0]   eg3_pre,

  // Egress 4
  output logic         eg4_valid,
  output logic [255:0] eg4_data,
  output logic [31:0]  eg4_mask,
  output logic [39:0]  eg4_cmd,
  input  logic         eg4_ready,
  input  logic [4:0]   eg4_pre,

  // Egress 5
  output logic         eg5_valid,
  output logic [255:0] eg5_data,
  output logic [31:0]  eg5_mask,
  output logic [39:0]  eg5_cmd,
  input  logic         eg5_ready,
  input  logic [4:0]   eg5_pre,

  // Egress 6
  output logic         eg6_valid,
  output logic [255:0] eg6_data,
  output logic [31:0]  eg6_mask,
  output logic [39:0]  eg6_cmd,
  input  logic         eg6_ready,
  input  logic [4:0]   eg6_pre,

  // Egress 7
  output logic         eg7_valid,
  output logic [255:0] eg7_data,
  output logic [31:0]  eg7_mask,
  output logic [39:0]  eg7_cmd,
  input  logic         eg7_ready,
  input  logic [4:0]   eg7_pre,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_rst_n;
  logic reg_clk_rst_n;

  ssu_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .clk_rst_n     (clk_rst_n),
    .reg_clk_rst_n (reg_clk_rst_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic             access_valid;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;
  logic             enable;
  logic [6:0][15:0] hash_mask;
  logic [7:0]       starve_limit;
  logic [3:0]       credits_done;
  logic [3:0]       buffer_busy;
  logic [3:0]       count_accepted;
  logic [3:0]       count_dropped;
  logic [3:0]       count_overflow;
  logic [7:0]       egress_valid;
  logic [7:0]       egress_write;

  ssu_reg_cdc u_reg_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_clk_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  ssu_regs u_regs (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .enable         (enable),
    .hash_mask      (hash_mask),
    .starve_limit   (starve_limit),
    .credits_done   (credits_done),
    .buffer_busy    (buffer_busy),
    .egress_valid   (egress_valid),
    .egress_write   (egress_write),
    .count_accepted (count_accepted),
    .count_dropped  (count_dropped),
    .count_overflow (count_overflow)
  );

  // --------------------------------------------------------------------------
  // Ingress ports and input buffers
  // --------------------------------------------------------------------------

  logic [3:0][7:0]      request_next;
  logic [3:0][7:0][3:0] select_bank;
  logic [3:0][99:0]     send_payload;
  logic [3:0][7:0]      match;
  logic [127:0]         bank_offer_next;

  ssu_ingress u_ingress0 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ing_valid       (ing0_valid),
    .ing_addr        (ing0_addr),
    .ing_data        (ing0_data),
    .ing_be          (ing0_be),
    .ing_credit      (ing0_credit),
    .enable          (enable),
    .hash_mask       (hash_mask),
    .request_next    (request_next[0]),
    .select_bank     (select_bank[0]),
    .bank_offer_next (bank_offer_next),
    .match           (match[0]),
    .send_payload    (send_payload[0]),
    .count_accepted  (count_accepted[0]),
    .count_dropped   (count_dropped[0]),
    .count_overflow  (count_overflow[0]),
    .buffer_busy     (buffer_busy[0]),
    .credits_done    (credits_done[0])
  );

  ssu_ingress u_ingress1 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ing_valid       (ing1_valid),
    .ing_addr        (ing1_addr),
    .ing_data        (ing1_data),
    .ing_be          (ing1_be),
    .ing_credit      (ing1_credit),
    .enable          (enable),
    .hash_mask       (hash_mask),
    .request_next    (request_next[1]),
    .select_bank     (select_bank[1]),
    .bank_offer_next (bank_offer_next),
    .match           (match[1]),
    .send_payload    (send_payload[1]),
    .count_accepted  (count_accepted[1]),
    .count_dropped   (count_dropped[1]),
    .count_overflow  (count_overflow[1]),
    .buffer_busy     (buffer_busy[1]),
    .credits_done    (credits_done[1])
  );

  ssu_ingress u_ingress2 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ing_valid       (ing2_valid),
    .ing_addr        (ing2_addr),
    .ing_data        (ing2_data),
    .ing_be          (ing2_be),
    .ing_credit      (ing2_credit),
    .enable          (enable),
    .hash_mask       (hash_mask),
    .request_next    (request_next[2]),
    .select_bank     (select_bank[2]),
    .bank_offer_next (bank_offer_next),
    .match           (match[2]),
    .send_payload    (send_payload[2]),
    .count_accepted  (count_accepted[2]),
    .count_dropped   (count_dropped[2]),
    .count_overflow  (count_overflow[2]),
    .buffer_busy     (buffer_busy[2]),
    .credits_done    (credits_done[2])
  );

  ssu_ingress u_ingress3 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ing_valid       (ing3_valid),
    .ing_addr        (ing3_addr),
    .ing_data        (ing3_data),
    .ing_be          (ing3_be),
    .ing_credit      (ing3_credit),
    .enable          (enable),
    .hash_mask       (hash_mask),
    .request_next    (request_next[3]),
    .select_bank     (select_bank[3]),
    .bank_offer_next (bank_offer_next),
    .match           (match[3]),
    .send_payload    (send_payload[3]),
    .count_accepted  (count_accepted[3]),
    .count_dropped   (count_dropped[3]),
    .count_overflow  (count_overflow[3]),
    .buffer_busy     (buffer_busy[3]),
    .credits_done    (credits_done[3])
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [7:0]       out_valid;
  logic [7:0][99:0] out_payload;
  logic [7:0]       free_valid;
  logic [7:0][3:0]  free_bank;

  ssu_xbar u_xbar (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .request_next    (request_next),
    .select_bank     (select_bank),
    .send_payload    (send_payload),
    .match           (match),
    .bank_offer_next (bank_offer_next),
    .free_valid      (free_valid),
    .free_bank       (free_bank),
    .out_valid       (out_valid),
    .out_payload     (out_payload)
  );

  // --------------------------------------------------------------------------
  // Transport stages and partitions
  // --------------------------------------------------------------------------

  logic [7:0]       partition_rst_n;
  logic [7:0]       in_valid;
  logic [7:0][3:0]  in_bank;
  logic [7:0][15:0] in_row;
  logic [7:0][5:0]  in_col;
  logic [7:0][1:0]  in_slot;
  logic [7:0][7:0]  in_be;
  logic [7:0][63:0] in_data;
  logic [7:0][7:0]  cfg_starve_limit;
  logic [7:0]       partition_free_valid;
  logic [7:0][3:0]  partition_free_bank;

  ssu_transport u_transport0 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[0]),
    .element_payload      (out_payload[0]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[0]),
    .in_valid             (in_valid[0]),
    .in_bank              (in_bank[0]),
    .in_row               (in_row[0]),
    .in_col               (in_col[0]),
    .in_slot              (in_slot[0]),
    .in_be                (in_be[0]),
    .in_data              (in_data[0]),
    .cfg_starve_limit     (cfg_starve_limit[0]),
    .partition_free_valid (partition_free_valid[0]),
    .partition_free_bank  (partition_free_bank[0]),
    .free_valid           (free_valid[0]),
    .free_bank            (free_bank[0]),
    .eg_valid             (eg0_valid),
    .eg_ready             (eg0_ready),
    .egress_valid         (egress_valid[0]),
    .egress_write         (egress_write[0])
  );

  ssu_channel u_chan0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .in_valid         (in_valid[0]),
    .in_bank          (in_bank[0]),
    .in_row           (in_row[0]),
    .in_col           (in_col[0]),
    .in_slot          (in_slot[0]),
    .in_be            (in_be[0]),
    .in_data          (in_data[0]),
    .free_valid       (partition_free_valid[0]),
    .free_bank        (partition_free_bank[0]),
    .cfg_starve_limit (cfg_starve_limit[0]),
    .eg_valid         (eg0_valid),
    .eg_data          (eg0_data),
    .eg_mask          (eg0_mask),
    .eg_cmd           (eg0_cmd),
    .eg_ready         (eg0_ready),
    .eg_pre           (eg0_pre)
  );

  ssu_transport u_transport1 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[1]),
    .element_payload      (out_payload[1]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[1]),
    .in_valid             (in_valid[1]),
    .in_bank              (in_bank[1]),
    .in_row               (in_row[1]),
    .in_col               (in_col[1]),
    .in_slot              (in_slot[1]),
    .in_be                (in_be[1]),
    .in_data              (in_data[1]),
    .cfg_starve_limit     (cfg_starve_limit[1]),
    .partition_free_valid (partition_free_valid[1]),
    .partition_free_bank  (partition_free_bank[1]),
    .free_valid           (free_valid[1]),
    .free_bank            (free_bank[1]),
    .eg_valid             (eg1_valid),
    .eg_ready             (eg1_ready),
    .egress_valid         (egress_valid[1]),
    .egress_write         (egress_write[1])
  );

  ssu_channel u_chan1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .in_valid         (in_valid[1]),
    .in_bank          (in_bank[1]),
    .in_row           (in_row[1]),
    .in_col           (in_col[1]),
    .in_slot          (in_slot[1]),
    .in_be            (in_be[1]),
    .in_data          (in_data[1]),
    .free_valid       (partition_free_valid[1]),
    .free_bank        (partition_free_bank[1]),
    .cfg_starve_limit (cfg_starve_limit[1]),
    .eg_valid         (eg1_valid),
    .eg_data          (eg1_data),
    .eg_mask          (eg1_mask),
    .eg_cmd           (eg1_cmd),
    .eg_ready         (eg1_ready),
    .eg_pre           (eg1_pre)
  );

  ssu_transport u_transport2 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[2]),
    .element_payload      (out_payload[2]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[2]),
    .in_valid             (in_valid[2]),
    .in_bank              (in_bank[2]),
    .in_row               (in_row[2]),
    .in_col               (in_col[2]),
    .in_slot              (in_slot[2]),
    .in_be                (in_be[2]),
    .in_data              (in_data[2]),
    .cfg_starve_limit     (cfg_starve_limit[2]),
    .partition_free_valid (partition_free_valid[2]),
    .partition_free_bank  (partition_free_bank[2]),
    .free_valid           (free_valid[2]),
    .free_bank            (free_bank[2]),
    .eg_valid             (eg2_valid),
    .eg_ready             (eg2_ready),
    .egress_valid         (egress_valid[2]),
    .egress_write         (egress_write[2])
  );

  ssu_channel u_chan2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .in_valid         (in_valid[2]),
    .in_bank          (in_bank[2]),
    .in_row           (in_row[2]),
    .in_col           (in_col[2]),
    .in_slot          (in_slot[2]),
    .in_be            (in_be[2]),
    .in_data          (in_data[2]),
    .free_valid       (partition_free_valid[2]),
    .free_bank        (partition_free_bank[2]),
    .cfg_starve_limit (cfg_starve_limit[2]),
    .eg_valid         (eg2_valid),
    .eg_data          (eg2_data),
    .eg_mask          (eg2_mask),
    .eg_cmd           (eg2_cmd),
    .eg_ready         (eg2_ready),
    .eg_pre           (eg2_pre)
  );

  ssu_transport u_transport3 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[3]),
    .element_payload      (out_payload[3]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[3]),
    .in_valid             (in_valid[3]),
    .in_bank              (in_bank[3]),
    .in_row               (in_row[3]),
    .in_col               (in_col[3]),
    .in_slot              (in_slot[3]),
    .in_be                (in_be[3]),
    .in_data              (in_data[3]),
    .cfg_starve_limit     (cfg_starve_limit[3]),
    .partition_free_valid (partition_free_valid[3]),
    .partition_free_bank  (partition_free_bank[3]),
    .free_valid           (free_valid[3]),
    .free_bank            (free_bank[3]),
    .eg_valid             (eg3_valid),
    .eg_ready             (eg3_ready),
    .egress_valid         (egress_valid[3]),
    .egress_write         (egress_write[3])
  );

  ssu_channel u_chan3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .in_valid         (in_valid[3]),
    .in_bank          (in_bank[3]),
    .in_row           (in_row[3]),
    .in_col           (in_col[3]),
    .in_slot          (in_slot[3]),
    .in_be            (in_be[3]),
    .in_data          (in_data[3]),
    .free_valid       (partition_free_valid[3]),
    .free_bank        (partition_free_bank[3]),
    .cfg_starve_limit (cfg_starve_limit[3]),
    .eg_valid         (eg3_valid),
    .eg_data          (eg3_data),
    .eg_mask          (eg3_mask),
    .eg_cmd           (eg3_cmd),
    .eg_ready         (eg3_ready),
    .eg_pre           (eg3_pre)
  );

  ssu_transport u_transport4 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[4]),
    .element_payload      (out_payload[4]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[4]),
    .in_valid             (in_valid[4]),
    .in_bank              (in_bank[4]),
    .in_row               (in_row[4]),
    .in_col               (in_col[4]),
    .in_slot              (in_slot[4]),
    .in_be                (in_be[4]),
    .in_data              (in_data[4]),
    .cfg_starve_limit     (cfg_starve_limit[4]),
    .partition_free_valid (partition_free_valid[4]),
    .partition_free_bank  (partition_free_bank[4]),
    .free_valid           (free_valid[4]),
    .free_bank            (free_bank[4]),
    .eg_valid             (eg4_valid),
    .eg_ready             (eg4_ready),
    .egress_valid         (egress_valid[4]),
    .egress_write         (egress_write[4])
  );

  ssu_channel u_chan4 (
    .clk              (clk),
    .rst_n            (partition_rst_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .in_valid         (in_valid[4]),
    .in_bank          (in_bank[4]),
    .in_row           (in_row[4]),
    .in_col           (in_col[4]),
    .in_slot          (in_slot[4]),
    .in_be            (in_be[4]),
    .in_data          (in_data[4]),
    .free_valid       (partition_free_valid[4]),
    .free_bank        (partition_free_bank[4]),
    .cfg_starve_limit (cfg_starve_limit[4]),
    .eg_valid         (eg4_valid),
    .eg_data          (eg4_data),
    .eg_mask          (eg4_mask),
    .eg_cmd           (eg4_cmd),
    .eg_ready         (eg4_ready),
    .eg_pre           (eg4_pre)
  );

  ssu_transport u_transport5 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[5]),
    .element_payload      (out_payload[5]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[5]),
    .in_valid             (in_valid[5]),
    .in_bank              (in_bank[5]),
    .in_row               (in_row[5]),
    .in_col               (in_col[5]),
    .in_slot              (in_slot[5]),
    .in_be                (in_be[5]),
    .in_data              (in_data[5]),
    .cfg_starve_limit     (cfg_starve_limit[5]),
    .partition_free_valid (partition_free_valid[5]),
    .partition_free_bank  (partition_free_bank[5]),
    .free_valid           (free_valid[5]),
    .free_bank            (free_bank[5]),
    .eg_valid             (eg5_valid),
    .eg_ready             (eg5_ready),
    .egress_valid         (egress_valid[5]),
    .egress_write         (egress_write[5])
  );

  ssu_channel u_chan5 (
    .clk              (clk),
    .rst_n            (partition_rst_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .in_valid         (in_valid[5]),
    .in_bank          (in_bank[5]),
    .in_row           (in_row[5]),
    .in_col           (in_col[5]),
    .in_slot          (in_slot[5]),
    .in_be            (in_be[5]),
    .in_data          (in_data[5]),
    .free_valid       (partition_free_valid[5]),
    .free_bank        (partition_free_bank[5]),
    .cfg_starve_limit (cfg_starve_limit[5]),
    .eg_valid         (eg5_valid),
    .eg_data          (eg5_data),
    .eg_mask          (eg5_mask),
    .eg_cmd           (eg5_cmd),
    .eg_ready         (eg5_ready),
    .eg_pre           (eg5_pre)
  );

  ssu_transport u_transport6 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[6]),
    .element_payload      (out_payload[6]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[6]),
    .in_valid             (in_valid[6]),
    .in_bank              (in_bank[6]),
    .in_row               (in_row[6]),
    .in_col               (in_col[6]),
    .in_slot              (in_slot[6]),
    .in_be                (in_be[6]),
    .in_data              (in_data[6]),
    .cfg_starve_limit     (cfg_starve_limit[6]),
    .partition_free_valid (partition_free_valid[6]),
    .partition_free_bank  (partition_free_bank[6]),
    .free_valid           (free_valid[6]),
    .free_bank            (free_bank[6]),
    .eg_valid             (eg6_valid),
    .eg_ready             (eg6_ready),
    .egress_valid         (egress_valid[6]),
    .egress_write         (egress_write[6])
  );

  ssu_channel u_chan6 (
    .clk              (clk),
    .rst_n            (partition_rst_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .in_valid         (in_valid[6]),
    .in_bank          (in_bank[6]),
    .in_row           (in_row[6]),
    .in_col           (in_col[6]),
    .in_slot          (in_slot[6]),
    .in_be            (in_be[6]),
    .in_data          (in_data[6]),
    .free_valid       (partition_free_valid[6]),
    .free_bank        (partition_free_bank[6]),
    .cfg_starve_limit (cfg_starve_limit[6]),
    .eg_valid         (eg6_valid),
    .eg_data          (eg6_data),
    .eg_mask          (eg6_mask),
    .eg_cmd           (eg6_cmd),
    .eg_ready         (eg6_ready),
    .eg_pre           (eg6_pre)
  );

  ssu_transport u_transport7 (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .element_valid        (out_valid[7]),
    .element_payload      (out_payload[7]),
    .starve_limit         (starve_limit),
    .partition_rst_n      (partition_rst_n[7]),
    .in_valid             (in_valid[7]),
    .in_bank              (in_bank[7]),
    .in_row               (in_row[7]),
    .in_col               (in_col[7]),
    .in_slot              (in_slot[7]),
    .in_be                (in_be[7]),
    .in_data              (in_data[7]),
    .cfg_starve_limit     (cfg_starve_limit[7]),
    .partition_free_valid (partition_free_valid[7]),
    .partition_free_bank  (partition_free_bank[7]),
    .free_valid           (free_valid[7]),
    .free_bank            (free_bank[7]),
    .eg_valid             (eg7_valid),
    .eg_ready             (eg7_ready),
    .egress_valid         (egress_valid[7]),
    .egress_write         (egress_write[7])
  );

  ssu_channel u_chan7 (
    .clk              (clk),
    .rst_n            (partition_rst_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .in_valid         (in_valid[7]),
    .in_bank          (in_bank[7]),
    .in_row           (in_row[7]),
    .in_col           (in_col[7]),
    .in_slot          (in_slot[7]),
    .in_be            (in_be[7]),
    .in_data          (in_data[7]),
    .free_valid       (partition_free_valid[7]),
    .free_bank        (partition_free_bank[7]),
    .cfg_starve_limit (cfg_starve_limit[7]),
    .eg_valid         (eg7_valid),
    .eg_data          (eg7_data),
    .eg_mask          (eg7_mask),
    .eg_cmd           (eg7_cmd),
    .eg_ready         (eg7_ready),
    .eg_pre           (eg7_pre)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

endmodule
