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
    output reg  [3:0]     pick_last_burst
);

    integer master;
    integer subset;
    integer step;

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
    reg [63:0]      recent_first;
    reg [63:0]      recent_second;
    reg [15:0]      turn;
    reg [15:0]      turn_onward;
    reg [3:0]       turn_used;
    reg [1:0]       rotation;

    // Offer the best remaining candidate of each master
    // A slot picked at either of the last two edges still shows its old candidate, so it is skipped.
    reg [3:0]  available;
    reg [3:0]  slot_aged;
    reg [3:0]  slot_hit;
    reg [3:0]  choice;
    reg [3:0]  slot_grant;
    reg [15:0] offer_valid;
    reg [15:0] offer_aged;
    reg [15:0] offer_hit;
    reg [63:0] offer_slot;
    reg [16*4-1:0] offer_last_burst;
    reg [16*7-1:0] offer_index;

    always @* begin
        for (master = 0; master < 16; master = master + 1) begin
            available = cand_valid[4*master +: 4] & ~recent_first[4*master +: 4] & ~recent_second[4*master +: 4];
            slot_aged = available & cand_aged[4*master +: 4];
            slot_hit  = available & cand_row_hit[4*master +: 4];

            if (|slot_aged)
                choice = slot_aged;
            else if (|slot_hit)
                choice = slot_hit;
            else
                choice = available;

            slot_grant = 4'd0;
            for (step = 3; step >= 0; step = step - 1) begin
                if (choice[rotation + step[1:0]])
                    slot_grant = 4'd1 << (rotation + step[1:0]);
            end

            offer_valid[master] = |available & eligible[master];
            offer_aged[master]  = |slot_aged;
            offer_hit[master]   = ~|slot_aged & |slot_hit;
            offer_slot[4*master +: 4] = slot_grant;

            offer_last_burst[4*master +: 4] = 4'd0;
            offer_index[7*master +: 7]      = 7'd0;
            for (subset = 0; subset < 4; subset = subset + 1) begin
                offer_last_burst[4*master +: 4] = offer_last_burst[4*master +: 4]
                                                | ({4{slot_grant[subset]}} & cand_last_burst[4*(4*master + subset) +: 4]);
                offer_index[7*master +: 7]      = offer_index[7*master +: 7]
                                                | ({7{slot_grant[subset]}} & {cand_position[5*(4*master + subset) +: 5], subset[1:0]});
            end
        end
    end

    // Pick aged, then row hits, then by weighted round robin
    wire        any_aged = |(offer_valid & offer_aged);
    wire        any_hit  = |(offer_valid & offer_hit);
    wire [15:0] request  = any_aged ? offer_valid & offer_aged
                         : any_hit  ? offer_valid & offer_hit
                         : offer_valid;
    wire [15:0] request_onward = request & turn_onward;
    wire [15:0] ranked = |request_onward ? request_onward : request;

    reg [15:0] grant;
    reg        taken;

    always @* begin
        taken = 1'b0;
        for (master = 0; master < 16; master = master + 1) begin
            grant[master] = ranked[master] & ~taken;
            taken = taken | ranked[master];
        end
    end

    wire fire = |request && issue_ready;

    // Precompute each master's next headroom with and without a charge
    reg [16*14-1:0] base;
    reg [16*14-1:0] charged;
    reg [15:0]      base_eligible;
    reg [15:0]      charged_eligible;
    reg [11:0]      reload;

    always @* begin
        for (master = 0; master < 16; master = master + 1) begin
            if (slack[12*master +: 12] < cfg_budget[12*master +: 12])
                reload = slack[12*master +: 12];
            else
                reload = cfg_budget[12*master +: 12];

            if (slack_valid) begin
                base[14*master +: 14] = {2'b00, reload};
                base_eligible[master] = |reload;
            end else begin
                base[14*master +: 14] = headroom[14*master +: 14];
                base_eligible[master] = eligible[master];
            end

            // Charge the burst count, which is one more than the last burst index
            charged[14*master +: 14] = base[14*master +: 14] + {10'h3ff, ~offer_last_burst[4*master +: 4]};
            charged_eligible[master] = ~charged[14*master + 13] & |charged[14*master +: 13];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            headroom <= {16{14'd4095}};
            eligible <= 16'hffff;
        end else begin
            for (master = 0; master < 16; master = master + 1) begin
                if (fire && grant[master]) begin
                    headroom[14*master +: 14] <= charged[14*master +: 14];
                    eligible[master]          <= charged_eligible[master];
                end else begin
                    headroom[14*master +: 14] <= base[14*master +: 14];
                    eligible[master]          <= base_eligible[master];
                end
            end
        end
    end

    // Pass the turn once the winner has used its weight
    // A weight of zero passes the turn at once, so that master never holds it.
    reg [15:0] pass;
    reg [4:0]  used_after;
    reg [15:0] turn_next;
    reg [15:0] onward_next;
    reg [3:0]  used_next;
    reg        reached;

    always @* begin
        used_next = 4'd0;
        for (master = 0; master < 16; master = master + 1) begin
            used_after   = (turn[master] ? {1'b0, turn_used} : 5'd0) + 5'd1;
            pass[master] = used_after >= {1'b0, cfg_weight[4*master +: 4]};
            used_next    = used_next | ({4{grant[master] & ~pass[master]}} & used_after[3:0]);
        end
        turn_next = (grant & ~pass) | {grant[14:0] & pass[14:0], grant[15] & pass[15]};

        reached = 1'b0;
        for (master = 0; master < 16; master = master + 1) begin
            reached = reached | turn_next[master];
            onward_next[master] = reached;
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

    // Record the picked slot for the next two edges
    reg [63:0] picked_slot;

    always @* begin
        for (master = 0; master < 16; master = master + 1)
            picked_slot[4*master +: 4] = {4{fire & grant[master]}} & offer_slot[4*master +: 4];
    end

    always @(posedge clk) begin
        if (rst) begin
            recent_first  <= 64'd0;
            recent_second <= 64'd0;
        end else begin
            recent_first  <= picked_slot;
            recent_second <= recent_first;
        end
    end

    // Register the pick
    reg [6:0] winner_index;
    reg [3:0] winner_last_burst;

    always @* begin
        winner_index      = 7'd0;
        winner_last_burst = 4'd0;
        for (master = 0; master < 16; master = master + 1) begin
            winner_index      = winner_index | ({7{grant[master]}} & offer_index[7*master +: 7]);
            winner_last_burst = winner_last_burst | ({4{grant[master]}} & offer_last_burst[4*master +: 4]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            pick_valid <= 1'b0;
        else
            pick_valid <= fire;
    end

    always @(posedge clk) begin
        if (fire) begin
            pick_index      <= winner_index;
            pick_last_burst <= winner_last_burst;
        end
    end

endmodule
