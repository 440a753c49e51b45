// Cochineal-DSCH scheduler top

module dsch #(
    parameter QUEUE_DEPTH = 96,
    parameter SCAN_CHAINS = 22
) (
    input  wire                   clk_sch,
    input  wire                   clk_dp,
    input  wire                   rst_sch_n,
    input  wire                   rst_dp_n,

    input  wire                   req_valid,
    output wire                   req_ready,
    input  wire [127:0]           req_data,

    input  wire                   hfl_valid,
    input  wire [23:0]            hfl_addr,
    input  wire [127:0]           hfl_data,

    output wire                   cmd_valid,
    input  wire                   cmd_ready,
    output wire [95:0]            cmd_data,

    input  wire                   bst_valid,
    input  wire [47:0]            bst_data,

    input  wire                   slk_valid,
    input  wire [191:0]           slk_data,

    input  wire                   rbi_valid,
    input  wire [271:0]           rbi_data,
    output wire                   rbo_valid,
    output wire [271:0]           rbo_data,

    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // Reset synchronizers
    wire rst_sch;
    wire rst_dp;

    dsch_reset_sync u_rst_sch (
        .clock   (clk_sch),
        .reset_n (rst_sch_n),
        .reset   (rst_sch)
    );

    dsch_reset_sync u_rst_dp (
        .clock   (clk_dp),
        .reset_n (rst_dp_n),
        .reset   (rst_dp)
    );

    // Ingress to header cache and size predictor
    wire         credit_return;
    wire [6:0]   credit_index;
    wire [191:0] cfg_budget;
    wire [63:0]  cfg_weight;
    wire [23:0]  probe_address;
    wire         probe_pending;
    wire         clearing;
    wire         fill_request;
    wire         fill_grant;
    wire         lookup_valid;
    wire [7:0]   lookup_set;
    wire         flush;
    wire         compare_valid;
    wire [15:0]  compare_tag;
    wire         stage1_valid;
    wire [127:0] stage1_data;
    wire         header_hit;
    wire [127:0] header_data;

    dsch_ingress #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_ingress (
        .clk           (clk_sch),
        .rst           (rst_sch),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_data      (req_data),
        .credit_return (credit_return),
        .cfg_budget    (cfg_budget),
        .cfg_weight    (cfg_weight),
        .probe_address (probe_address),
        .probe_pending (probe_pending),
        .clearing      (clearing),
        .fill_request  (fill_request),
        .fill_grant    (fill_grant),
        .lookup_valid  (lookup_valid),
        .lookup_set    (lookup_set),
        .flush         (flush),
        .compare_valid (compare_valid),
        .compare_tag   (compare_tag),
        .stage1_valid  (stage1_valid),
        .stage1_data   (stage1_data)
    );

    // Header cache and its macros
    wire         tag_enable;
    wire         tag_write;
    wire [7:0]   tag_address;
    wire [33:0]  tag_write_data;
    wire [33:0]  tag_read_data;
    wire         hd0_enable;
    wire         hd0_write;
    wire [7:0]   hd0_address;
    wire [63:0]  hd0_write_data;
    wire [63:0]  hd0_read_data;
    wire         hd1_enable;
    wire         hd1_write;
    wire [7:0]   hd1_address;
    wire [63:0]  hd1_write_data;
    wire [63:0]  hd1_read_data;
    wire         hd2_enable;
    wire         hd2_write;
    wire [7:0]   hd2_address;
    wire [63:0]  hd2_write_data;
    wire [63:0]  hd2_read_data;
    wire         hd3_enable;
    wire         hd3_write;
    wire [7:0]   hd3_address;
    wire [63:0]  hd3_write_data;
    wire [63:0]  hd3_read_data;

    dsch_hdr_cache u_hdr_cache (
        .clk            (clk_sch),
        .rst            (rst_sch),
        .hfl_valid      (hfl_valid),
        .hfl_addr       (hfl_addr),
        .hfl_data       (hfl_data),
        .probe_address  (probe_address),
        .probe_pending  (probe_pending),
        .clearing       (clearing),
        .fill_request   (fill_request),
        .fill_grant     (fill_grant),
        .lookup_valid   (lookup_valid),
        .lookup_set     (lookup_set),
        .flush          (flush),
        .compare_valid  (compare_valid),
        .compare_tag    (compare_tag),
        .header_hit     (header_hit),
        .header_data    (header_data),
        .tag_enable     (tag_enable),
        .tag_write      (tag_write),
        .tag_address    (tag_address),
        .tag_write_data (tag_write_data),
        .tag_read_data  (tag_read_data),
        .hd0_enable     (hd0_enable),
        .hd0_write      (hd0_write),
        .hd0_address    (hd0_address),
        .hd0_write_data (hd0_write_data),
        .hd0_read_data  (hd0_read_data),
        .hd1_enable     (hd1_enable),
        .hd1_write      (hd1_write),
        .hd1_address    (hd1_address),
        .hd1_write_data (hd1_write_data),
        .hd1_read_data  (hd1_read_data),
        .hd2_enable     (hd2_enable),
        .hd2_write      (hd2_write),
        .hd2_address    (hd2_address),
        .hd2_write_data (hd2_write_data),
        .hd2_read_data  (hd2_read_data),
        .hd3_enable     (hd3_enable),
        .hd3_write      (hd3_write),
        .hd3_address    (hd3_address),
        .hd3_write_data (hd3_write_data),
        .hd3_read_data  (hd3_read_data)
    );

    dsch_sram_256x34 u_tag (
        .clock      (clk_sch),
        .enable     (tag_enable),
        .write      (tag_write),
        .address    (tag_address),
        .write_data (tag_write_data),
        .read_data  (tag_read_data)
    );

    dsch_sram_256x64 u_hd0 (
        .clock      (clk_sch),
        .enable     (hd0_enable),
        .write      (hd0_write),
        .address    (hd0_address),
        .write_data (hd0_write_data),
        .read_data  (hd0_read_data)
    );

    dsch_sram_256x64 u_hd1 (
        .clock      (clk_sch),
        .enable     (hd1_enable),
        .write      (hd1_write),
        .address    (hd1_address),
        .write_data (hd1_write_data),
        .read_data  (hd1_read_data)
    );

    dsch_sram_256x64 u_hd2 (
        .clock      (clk_sch),
        .enable     (hd2_enable),
        .write      (hd2_write),
        .address    (hd2_address),
        .write_data (hd2_write_data),
        .read_data  (hd2_read_data)
    );

    dsch_sram_256x64 u_hd3 (
        .clock      (clk_sch),
        .enable     (hd3_enable),
        .write      (hd3_write),
        .address    (hd3_address),
        .write_data (hd3_write_data),
        .read_data  (hd3_read_data)
    );

    // Size predictor
    wire         early_valid;
    wire         early_write;
    wire [3:0]   early_master;
    wire [3:0]   early_bank;
    wire [17:0]  early_row;
    wire [4:0]   early_column;
    wire [4:0]   early_span;
    wire         alloc_valid;
    wire         alloc_write;
    wire         alloc_tile;
    wire [3:0]   alloc_master;
    wire [3:0]   alloc_bank;
    wire [17:0]  alloc_row;
    wire [4:0]   alloc_column;
    wire [4:0]   alloc_span;
    wire [4:0]   alloc_length;
    wire [127:0] alloc_payload;
    wire [6:0]   alloc_index;

    dsch_size_pred u_size_pred (
        .clk           (clk_sch),
        .rst           (rst_sch),
        .stage1_valid  (stage1_valid),
        .stage1_data   (stage1_data),
        .header_hit    (header_hit),
        .header_data   (header_data),
        .early_valid   (early_valid),
        .early_write   (early_write),
        .early_master  (early_master),
        .early_bank    (early_bank),
        .early_row     (early_row),
        .early_column  (early_column),
        .early_span    (early_span),
        .alloc_valid   (alloc_valid),
        .alloc_write   (alloc_write),
        .alloc_tile    (alloc_tile),
        .alloc_master  (alloc_master),
        .alloc_bank    (alloc_bank),
        .alloc_row     (alloc_row),
        .alloc_column  (alloc_column),
        .alloc_span    (alloc_span),
        .alloc_length  (alloc_length),
        .alloc_payload (alloc_payload)
    );

    // Queue tags
    wire                     pick_valid;
    wire [6:0]               pick_index;
    wire [3:0]               pick_last_burst;
    wire [63:0]              pick_slot;
    wire [15:0]              pick_now;
    wire [31:0]              pick_position;
    wire [QUEUE_DEPTH-1:0]   entry_eligible;
    wire [QUEUE_DEPTH-1:0]   entry_aged;
    wire [QUEUE_DEPTH-1:0]   entry_row_hit;
    wire [4*QUEUE_DEPTH-1:0] entry_master;
    wire [4*QUEUE_DEPTH-1:0] entry_last_burst;

    dsch_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk              (clk_sch),
        .rst              (rst_sch),
        .early_valid      (early_valid),
        .early_write      (early_write),
        .early_master     (early_master),
        .early_bank       (early_bank),
        .early_row        (early_row),
        .early_column     (early_column),
        .early_span       (early_span),
        .alloc_valid      (alloc_valid),
        .alloc_write      (alloc_write),
        .alloc_master     (alloc_master),
        .alloc_bank       (alloc_bank),
        .alloc_row        (alloc_row),
        .alloc_column     (alloc_column),
        .alloc_span       (alloc_span),
        .alloc_length     (alloc_length),
        .alloc_index      (alloc_index),
        .bst_valid        (bst_valid),
        .bst_data         (bst_data),
        .pick_valid       (pick_valid),
        .pick_index       (pick_index),
        .credit_return    (credit_return),
        .credit_index     (credit_index),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst)
    );

    // Candidate selection
    wire [63:0]    cand_valid;
    wire [63:0]    cand_aged;
    wire [63:0]    cand_row_hit;
    wire [5*64-1:0] cand_position;
    wire [4*64-1:0] cand_last_burst;

    dsch_candidate #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_candidate (
        .clk                   (clk_sch),
        .rst                   (rst_sch),
        .entry_eligible        (entry_eligible),
        .entry_aged            (entry_aged),
        .entry_row_hit         (entry_row_hit),
        .entry_master          (entry_master),
        .entry_last_burst      (entry_last_burst),
        .pick_slot             (pick_slot),
        .pick_position         (pick_position),
        .pick_now              (pick_now),
        .cand_valid            (cand_valid),
        .cand_aged             (cand_aged),
        .cand_row_hit          (cand_row_hit),
        .cand_position         (cand_position),
        .cand_last_burst       (cand_last_burst)
    );

    // Select and charge
    wire issue_ready;

    dsch_arbiter u_arbiter (
        .clk                   (clk_sch),
        .rst                   (rst_sch),
        .slk_valid             (slk_valid),
        .slk_data              (slk_data),
        .cfg_budget            (cfg_budget),
        .cfg_weight            (cfg_weight),
        .cand_valid            (cand_valid),
        .cand_aged             (cand_aged),
        .cand_row_hit          (cand_row_hit),
        .cand_position         (cand_position),
        .cand_last_burst       (cand_last_burst),
        .issue_ready           (issue_ready),
        .pick_valid            (pick_valid),
        .pick_index            (pick_index),
        .pick_last_burst       (pick_last_burst),
        .pick_slot             (pick_slot),
        .pick_now              (pick_now),
        .pick_position         (pick_position)
    );

    // Payload macros and issue
    wire        pl0_read_enable;
    wire [6:0]  pl0_read_address;
    wire [63:0] pl0_read_data;
    wire        pl1_read_enable;
    wire [6:0]  pl1_read_address;
    wire [63:0] pl1_read_data;

    dsch_regfile_128x64 u_pl0 (
        .clock         (clk_sch),
        .write_enable  (alloc_valid),
        .write_address (alloc_index),
        .write_data    (alloc_payload[63:0]),
        .read_enable   (pl0_read_enable),
        .read_address  (pl0_read_address),
        .read_data     (pl0_read_data)
    );

    dsch_regfile_128x64 u_pl1 (
        .clock         (clk_sch),
        .write_enable  (alloc_valid),
        .write_address (alloc_index),
        .write_data    (alloc_payload[127:64]),
        .read_enable   (pl1_read_enable),
        .read_address  (pl1_read_address),
        .read_data     (pl1_read_data)
    );

    dsch_issue u_issue (
        .clk              (clk_sch),
        .rst              (rst_sch),
        .pick_valid       (pick_valid),
        .pick_index       (pick_index),
        .pick_last_burst  (pick_last_burst),
        .issue_ready      (issue_ready),
        .pl0_read_enable  (pl0_read_enable),
        .pl0_read_address (pl0_read_address),
        .pl0_read_data    (pl0_read_data),
        .pl1_read_enable  (pl1_read_enable),
        .pl1_read_address (pl1_read_address),
        .pl1_read_data    (pl1_read_data),
        .credit_return    (credit_return),
        .credit_index     (credit_index),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data)
    );

    // Read-return bus
    dsch_readbus u_readbus (
        .clk_dp    (clk_dp),
        .rst       (rst_dp),
        .rbi_valid (rbi_valid),
        .rbi_data  (rbi_data),
        .rbo_valid (rbo_valid),
        .rbo_data  (rbo_data)
    );

endmodule
