// Select and charge

module dsch_arbiter (
    input  wire           clk,
    input  wire           rst,

    input  wire           slk_valid,
    input  wire [191:0]   slk_data,

    input  wire [191:0]   cfg_budget,
    input  wire [63:0]    cfg_weight,

    input  wire [63:0]    cand_valid,
    input  wire [63:0]    cand_aged,
    input  wire [63:0]    cand_row_hit,
    input  wire [5*64-1:0] cand_position,
    input  wire [4*64-1:0] cand_last_burst,

    input  wire           issue_ready,

    output reg            pick_valid,
    output reg  [6:0]     pick_index,
    output reg  [3:0]     pick_last_burst,
    output wire [63:0]    pick_slot,
    output wire [15:0]    pick_now,
    output reg  [31:0]    pick_position
);

    // Register the slack port
    reg         slack_valid;
    reg [191:0] slack;

    always @(posedge clk) begin
        if (rst)
            slack_valid <= 1'b0;
        else
            slack_valid <= slk_valid;
    end

    always @(posedge clk) begin
        if (slk_valid)
            slack <= slk_data;
    end

    // Loop state
    reg [16*14-1:0] headroom;
    reg [15:0]      eligible;
    reg [63:0]      recent;
    reg [15:0]      turn;
    reg [15:0]      turn_onward;
    reg [3:0]       turn_used;
    reg [1:0]       rotation;

    wire [15:0]     offer_valid;
    wire [15:0]     offer_aged;
    wire [15:0]     offer_hit;
    wire [16*4-1:0] offer_last_burst;
    wire [63:0]     offer_slot;
    wire [16*7-1:0] offer_index;
    wire [16*14-1:0] base;
    wire [16*14-1:0] charged;
    wire [15:0]     base_eligible;
    wire [15:0]     charged_eligible;
    wire [15:0]     pass;
    wire [16*4-1:0] used_after;

    genvar master;
    generate
        for (master = 0; master < 16; master = master + 1) begin : g_master
            // Offer the best candidate of the master
            // A slot picked at the last edge already holds its next entry, because the
            // candidate stage loads it at the pick (pick_now).
            wire [3:0] available = cand_valid[4*master +: 4];
            wire [3:0] slot_aged = available & cand_aged[4*master +: 4];
            wire [3:0] slot_hit  = available & cand_row_hit[4*master +: 4];
            wire [3:0] choice    = |slot_aged ? slot_aged : |slot_hit ? slot_hit : available;

            reg [3:0] slot_grant;
            reg [3:0] last_burst;
            reg [6:0] index;
            reg [3:0] slot_last_burst;
            reg [4:0] slot_position;
            integer   step;
            integer   subset;

            always @* begin
                slot_grant = 4'd0;
                for (step = 3; step >= 0; step = step - 1) begin
                    if (choice[rotation + step[1:0]])
                        slot_grant = 4'd1 << (rotation + step[1:0]);
                end

                last_burst = 4'd0;
                index      = 7'd0;
                for (subset = 0; subset < 4; subset = subset + 1) begin
                    slot_last_burst = cand_last_burst[4*(4*master + subset) +: 4];
                    slot_position   = cand_position[5*(4*master + subset) +: 5];
                    last_burst = last_burst | ({4{slot_grant[subset]}} & slot_last_burst);
                    index      = index | ({7{slot_grant[subset]}} & {slot_position, subset[1:0]});
                end
            end

            assign offer_valid[master]             = |available & eligible[master];
            assign offer_aged[master]              = |slot_aged;
            assign offer_hit[master]               = ~|slot_aged & |slot_hit;
            assign offer_slot[4*master +: 4]       = slot_grant;
            assign offer_last_burst[4*master +: 4] = last_burst;
            assign offer_index[7*master +: 7]      = index;

            // Precompute the next headroom with and without a charge
            wire [11:0] reported = slack[12*master +: 12];
            wire [11:0] budget   = cfg_budget[12*master +: 12];
            wire [11:0] reload   = reported < budget ? reported : budget;
            wire [13:0] start    = slack_valid ? {2'b00, reload} : headroom[14*master +: 14];

            // Charge the burst count, which is one more than the last burst index
            // after = start - last_burst - 1, as a 4-bit sum with its carry selecting
            // between the upper bits and the upper bits less one, both formed before
            // the last burst arrives from the slot ranking.
            wire [4:0]  low_sum    = {1'b0, start[3:0]} + {1'b0, ~last_burst};
            wire [9:0]  upper_less = start[13:4] - 10'd1;
            wire [13:0] after      = {low_sum[4] ? start[13:4] : upper_less, low_sum[3:0]};

            assign base[14*master +: 14]    = start;
            assign charged[14*master +: 14] = after;
            assign base_eligible[master]    = slack_valid ? |reload : eligible[master];
            // The eligible bit after the charge, with the upper bits' terms formed early
            wire upper_keep_eligible = ~start[13] & |start[12:4];
            wire upper_less_eligible = ~upper_less[9] & |upper_less[8:0];
            wire upper_keep_positive = ~start[13];
            wire upper_less_positive = ~upper_less[9];
            assign charged_eligible[master] = low_sum[4] ? upper_keep_eligible | (upper_keep_positive & |low_sum[3:0])
                                                         : upper_less_eligible | (upper_less_positive & |low_sum[3:0]);

            // Count the picks of the turn holder
            // A weight of zero passes the turn at once, so that master never holds it.
            wire [4:0] used = (turn[master] ? {1'b0, turn_used} : 5'd0) + 5'd1;

            assign pass[master]              = used >= {1'b0, cfg_weight[4*master +: 4]};
            assign used_after[4*master +: 4] = used[3:0];
        end
    endgenerate

    // Pick aged, then row hits, then by weighted round robin
    // A master of weight zero is left out while a master with a weight offers. Both
    // rankings are formed side by side, so that only the final select waits for it.
    wire [15:0] weighted;

    genvar holder;
    generate
        for (holder = 0; holder < 16; holder = holder + 1) begin : g_weighted
            assign weighted[holder] = |cfg_weight[4*holder +: 4];
        end
    endgenerate

    wire [15:0] offer_weighted = offer_valid & weighted;
    wire        any_weighted   = |offer_weighted;

    wire        any_aged = |(offer_valid & offer_aged);
    wire        any_hit  = |(offer_valid & offer_hit);
    wire [15:0] request_all = any_aged ? offer_valid & offer_aged
                            : any_hit  ? offer_valid & offer_hit
                            : offer_valid;

    wire        weighted_aged = |(offer_weighted & offer_aged);
    wire        weighted_hit  = |(offer_weighted & offer_hit);
    wire [15:0] request_weighted = weighted_aged ? offer_weighted & offer_aged
                                 : weighted_hit  ? offer_weighted & offer_hit
                                 : offer_weighted;

    wire [15:0] request = any_weighted ? request_weighted : request_all;
    wire [15:0] request_onward = request & turn_onward;
    wire [15:0] ranked = |request_onward ? request_onward : request;
    wire        fire   = |offer_valid && issue_ready;

    reg [15:0] grant;
    reg [6:0]  winner_index;
    reg [3:0]  winner_last_burst;
    reg [3:0]  used_next;
    reg [63:0] picked_slot;

    always @* begin : select_winner
        integer candidate;
        reg     taken;
        taken = 1'b0;
        winner_index      = 7'd0;
        winner_last_burst = 4'd0;
        used_next         = 4'd0;
        for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
            grant[candidate]  = ranked[candidate] & ~taken;
            taken             = taken | ranked[candidate];
            winner_index      = winner_index | ({7{grant[candidate]}} & offer_index[7*candidate +: 7]);
            winner_last_burst = winner_last_burst | ({4{grant[candidate]}} & offer_last_burst[4*candidate +: 4]);
            used_next         = used_next | ({4{grant[candidate] & ~pass[candidate]}} & used_after[4*candidate +: 4]);
            picked_slot[4*candidate +: 4] = {4{fire & grant[candidate]}} & offer_slot[4*candidate +: 4];
        end
    end

    // Update the headroom of every master
    // A master's headroom and eligible bit load only at a reload (slack_valid), at a
    // charge of that master, or at reset. Otherwise base is the held headroom and
    // base_eligible the held eligible bit, so the ungated registers would load the
    // values that they hold.
    wire [15:0] charge = {16{fire}} & grant;
    wire [15:0] headroom_load = {16{rst | slack_valid}} | charge;

    genvar account;
    generate
        for (account = 0; account < 16; account = account + 1) begin : g_headroom
            always @(posedge clk) begin
                if (headroom_load[account]) begin
                    headroom[14*account +: 14] <= rst ? 14'd4095
                                                : charge[account] ? charged[14*account +: 14] : base[14*account +: 14];
                    eligible[account]          <= rst || (charge[account] ? charged_eligible[account] : base_eligible[account]);
                end
            end

            // Check that the headroom never misses an update
            always @(posedge clk) begin
                if (!rst && !headroom_load[account])
                    assert (base[14*account +: 14] == headroom[14*account +: 14]
                            && base_eligible[account] == eligible[account])
                        else $error("dsch_arbiter: headroom %0d missed an update", account);
            end
        end
    endgenerate

    // Pass the turn once the winner has used its weight
    wire [15:0] turn_next = (grant & ~pass) | {grant[14:0] & pass[14:0], grant[15] & pass[15]};
    reg  [15:0] onward_next;

    always @* begin : spread_turn
        integer index;
        reg     reached;
        reached = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            reached            = reached | turn_next[index];
            onward_next[index] = reached;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            turn        <= 16'h0001;
            turn_onward <= 16'hffff;
            turn_used   <= 4'd0;
        end else if (fire) begin
            turn        <= turn_next;
            turn_onward <= onward_next;
            turn_used   <= used_next;
        end
    end

    // Rotate the slot priority inside each master
    always @(posedge clk) begin
        if (rst)
            rotation <= 2'd0;
        else
            rotation <= rotation + 2'd1;
    end

    // Record the picked slot for the next cycle
    always @(posedge clk) begin
        if (rst)
            recent <= 64'd0;
        else
            recent <= picked_slot;
    end

    // Register the pick
    always @(posedge clk) begin
        if (rst)
            pick_valid <= 1'b0;
        else
            pick_valid <= fire;
    end

    assign pick_now = charge;

    // The index and length load at every edge, because every user qualifies them with
    // pick_valid. A load enable here would put them behind a clock gate, whose branch
    // the tree clocks later than the queue and candidate registers that they drive.
    always @(posedge clk) begin
        pick_index      <= winner_index;
        pick_last_burst <= winner_last_burst;
    end

    // Decode the picked position for candidate selection
    // With the picked slot (recent), it names the picked entry without a 7-bit
    // compare per entry in the candidate stage.
    always @(posedge clk) begin : decode_position
        integer position;
        for (position = 0; position < 32; position = position + 1)
            pick_position[position] <= winner_index[6:2] == position[4:0];
    end

    assign pick_slot = recent;

endmodule
