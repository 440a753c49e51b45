// Candidate selection

module dsch_candidate #(
    parameter QUEUE_DEPTH = 128
) (
    input  wire                     clk,
    input  wire                     rst,

    input  wire [QUEUE_DEPTH-1:0]   entry_eligible,
    input  wire [QUEUE_DEPTH-1:0]   entry_aged,
    input  wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    input  wire [4*QUEUE_DEPTH-1:0] entry_master,
    input  wire [4*QUEUE_DEPTH-1:0] entry_last_burst,

    input  wire [63:0]              pick_slot,
    input  wire [31:0]              pick_position,

    output reg  [63:0]              cand_valid,
    output reg  [63:0]              cand_aged,
    output reg  [63:0]              cand_row_hit,
    output reg  [5*64-1:0]          cand_position,
    output reg  [4*64-1:0]          cand_last_burst,

    output reg  [63:0]              cand_spare_valid,
    output reg  [63:0]              cand_spare_aged,
    output reg  [63:0]              cand_spare_row_hit,
    output reg  [5*64-1:0]          cand_spare_position,
    output reg  [4*64-1:0]          cand_spare_last_burst
);

    // C1: register the class of every entry
    // An entry's class registers load only when its class changes, or at reset. The
    // compare sits in front of the clock gate, not on the loop: the class inputs come
    // from the queue, and the pick reaches them through the queue's registered pick.
    reg [QUEUE_DEPTH-1:0] class_aged;
    reg [QUEUE_DEPTH-1:0] class_hit;
    reg [QUEUE_DEPTH-1:0] class_other;

    wire [QUEUE_DEPTH-1:0] next_aged  = entry_eligible & entry_aged;
    wire [QUEUE_DEPTH-1:0] next_hit   = entry_eligible & ~entry_aged & entry_row_hit;
    wire [QUEUE_DEPTH-1:0] next_other = entry_eligible & ~entry_aged & ~entry_row_hit;
    wire [QUEUE_DEPTH-1:0] class_change = (next_aged ^ class_aged) | (next_hit ^ class_hit)
                                        | (next_other ^ class_other);

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_class
            always @(posedge clk) begin
                if (rst || class_change[entry]) begin
                    class_aged[entry]  <= !rst && next_aged[entry];
                    class_hit[entry]   <= !rst && next_hit[entry];
                    class_other[entry] <= !rst && next_other[entry];
                end
            end
        end
    endgenerate

    // Rotate the group priority
    reg [1:0] rotation;

    always @(posedge clk) begin
        if (rst)
            rotation <= 2'd0;
        else
            rotation <= rotation + 2'd1;
    end

    wire [1:0] last_rotation = rotation - 2'd1;

    // Pad the entry vectors to 128
    wire [127:0] padded_aged;
    wire [127:0] padded_hit;
    wire [127:0] padded_other;
    wire [511:0] padded_master;
    wire [511:0] padded_last_burst;
    wire [127:0] padded_change;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_pad
            if (entry < QUEUE_DEPTH) begin : g_used
                assign padded_aged[entry]                = class_aged[entry];
                assign padded_hit[entry]                 = class_hit[entry];
                assign padded_other[entry]               = class_other[entry];
                assign padded_master[4*entry +: 4]       = entry_master[4*entry +: 4];
                assign padded_last_burst[4*entry +: 4]   = entry_last_burst[4*entry +: 4];
                assign padded_change[entry]              = class_change[entry];
            end else begin : g_unused
                assign padded_aged[entry]                = 1'b0;
                assign padded_hit[entry]                 = 1'b0;
                assign padded_other[entry]               = 1'b0;
                assign padded_master[4*entry +: 4]       = 4'd0;
                assign padded_last_burst[4*entry +: 4]   = 4'd0;
                assign padded_change[entry]              = 1'b0;
            end
        end
    endgenerate

    // Flag each subset and quarter of masters whose class registers load
    // One flag serves the four slots of a quarter (master[3:2]) in a subset, so a
    // slot also loads when an entry of another master of its quarter changes class.
    // A flag for each slot cost 48 more free-running flops and a master compare for
    // each slot, for fewer slot loads.
    reg [15:0] quarter_dirty;

    genvar subset;
    genvar quarter;
    generate
        for (subset = 0; subset < 4; subset = subset + 1) begin : g_dirty
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
                reg [31:0] changed;
                integer    point;

                always @* begin
                    for (point = 0; point < 32; point = point + 1)
                        changed[point] = padded_change[4*point + subset]
                                       && padded_master[4*(4*point + subset) + 2 +: 2] == quarter;
                end

                always @(posedge clk) begin
                    quarter_dirty[4*subset + quarter] <= rst || |changed;
                end
            end
        end
    endgenerate

    // C2: choose a candidate and a spare for each master and subset
    // Entry 4*p+s is position p of subset s. Positions form four groups of eight, and
    // the group priority rotates while the lowest position wins inside a group. The
    // candidate is the best entry of the slot. The spare is the best entry other than
    // the one that the slot offers in this cycle, so that it is the right offer in the
    // cycle after that entry is picked, when the candidate still shows it.
    genvar master;
    generate
        for (master = 0; master < 16; master = master + 1) begin : g_master
            for (subset = 0; subset < 4; subset = subset + 1) begin : g_subset
                localparam SLOT = 4 * master + subset;

                // Find the entries of this master and the offered entry
                // C1 saw the entry picked at the last edge before its pick, so it is
                // dropped here. Only this slot can hold it: the picked slot names its
                // master and subset, and the decoded position names the entry.
                wire       offer_spare      = pick_slot[SLOT];
                wire       offer_valid      = offer_spare ? cand_spare_valid[SLOT] : cand_valid[SLOT];
                wire [4:0] offer_position   = offer_spare ? cand_spare_position[5*SLOT +: 5] : cand_position[5*SLOT +: 5];

                reg [31:0] mine_aged;
                reg [31:0] mine_hit;
                reg [31:0] mine_other;
                reg [31:0] offered;
                reg [3:0]  offer_last_burst;
                reg        mine;
                integer    point;

                // The offered entry's last burst is read from the entry, like every
                // other field of the choice, and not from the slot's register.
                always @* begin
                    offer_last_burst = 4'd0;
                    for (point = 0; point < 32; point = point + 1) begin
                        mine              = padded_master[4*(4*point + subset) +: 4] == master
                                          && !(pick_slot[SLOT] && pick_position[point]);
                        mine_aged[point]  = mine && padded_aged[4*point + subset];
                        mine_hit[point]   = mine && padded_hit[4*point + subset];
                        mine_other[point] = mine && padded_other[4*point + subset];
                        offered[point]    = offer_valid && offer_position == point;
                        offer_last_burst  = offer_last_burst | ({4{offered[point]}} & padded_last_burst[4*(4*point + subset) +: 4]);
                    end
                end

                // Choose the spare from the entries other than the offered one
                wire [31:0] aged  = mine_aged & ~offered;
                wire [31:0] hit   = mine_hit & ~offered;
                wire [31:0] other = mine_other & ~offered;

                reg [31:0] request;
                reg [31:0] lowest;
                reg [3:0]  group_request;
                reg [3:0]  group_grant;
                reg [2:0]  group_position;
                reg [3:0]  group_last_burst;
                reg [4:0]  position;
                reg [3:0]  last_burst;
                reg        taken;
                integer    index;
                integer    group;
                integer    step;

                always @* begin
                    for (index = 0; index < 32; index = index + 1)
                        request[index] = aged[index] | (~|aged & (hit[index] | (~|hit & other[index])));

                    for (group = 0; group < 4; group = group + 1) begin
                        group_request[group] = |request[8*group +: 8];
                        taken = 1'b0;
                        for (index = 8 * group; index < 8 * group + 8; index = index + 1) begin
                            lowest[index] = request[index] & ~taken;
                            taken = taken | request[index];
                        end
                    end

                    group_grant = 4'd0;
                    for (step = 3; step >= 0; step = step - 1) begin
                        if (group_request[rotation + step[1:0]])
                            group_grant = 4'd1 << (rotation + step[1:0]);
                    end

                    position   = 5'd0;
                    last_burst = 4'd0;
                    for (group = 0; group < 4; group = group + 1) begin
                        group_position   = 3'd0;
                        group_last_burst = 4'd0;
                        for (index = 8 * group; index < 8 * group + 8; index = index + 1) begin
                            group_position   = group_position | ({3{lowest[index]}} & index[2:0]);
                            group_last_burst = group_last_burst | ({4{lowest[index]}} & padded_last_burst[4*(4*index + subset) +: 4]);
                        end
                        position   = position | ({5{group_grant[group]}} & {group[1:0], group_position});
                        last_burst = last_burst | ({4{group_grant[group]}} & group_last_burst);
                    end
                end

                // Keep the offered entry as the candidate unless the spare beats it
                // The best entry of the slot is the offered one or the spare, so the
                // candidate needs no second selection. The spare beats the offered entry
                // with a higher class, or with the same class from a group earlier in the
                // rotated order, or from the offered entry's group at a lower position.
                wire       offer_aged  = |(mine_aged & offered);
                wire       offer_hit   = |(mine_hit & offered);
                wire       offer_other = |(mine_other & offered);
                wire       offer_queued = offer_aged | offer_hit | offer_other;
                wire [1:0] offer_class = offer_aged ? 2'd2 : offer_hit ? 2'd1 : 2'd0;
                wire [1:0] spare_class = |aged ? 2'd2 : |hit ? 2'd1 : 2'd0;
                wire [1:0] offer_group = offer_position[4:3];
                wire [1:0] spare_group = {group_grant[3] | group_grant[2], group_grant[3] | group_grant[1]};
                wire [7:0] offer_peers = request[8*offer_group +: 8] & ((8'd1 << offer_position[2:0]) - 8'd1);
                wire [1:0] offer_rank  = offer_group - rotation;
                wire [1:0] spare_rank  = spare_group - rotation;
                wire       spare_ahead = group_grant[offer_group] ? |offer_peers : spare_rank < offer_rank;
                wire       beaten      = |request && (spare_class > offer_class
                                                      || (spare_class == offer_class && spare_ahead));
                wire       offer_best  = offer_queued && !beaten;

                // Mark the groups of the candidate's class
                // The offered entry adds its group when its class is the highest.
                wire [3:0] offer_groups = 4'd1 << offer_group;
                wire [3:0] best_groups  = !offer_queued ? group_request
                                        : !(|request) || offer_class > spare_class ? offer_groups
                                        : offer_class == spare_class ? group_request | offer_groups
                                        : group_request;

                wire       choice_valid       = offer_best | |request;
                wire       choice_aged        = offer_best ? offer_aged : |aged;
                wire       choice_hit         = offer_best ? !offer_aged && offer_hit : ~|aged & |hit;
                wire [4:0] choice_position    = offer_best ? offer_position : position;
                wire [3:0] choice_last_burst  = offer_best ? offer_last_burst : last_burst;
                wire       choice_multi_group = (best_groups & (best_groups - 4'd1)) != 4'd0;

                wire       spare_valid       = |request;
                wire       spare_aged        = |aged;
                wire       spare_hit         = ~|aged & |hit;
                wire       spare_multi_group = (group_request & (group_request - 4'd1)) != 4'd0;

                // Load the candidate only when its inputs may have changed
                // The candidate is a function of its entries' class registers, masters
                // and last bursts, of the drop and of the rotation. The class registers of an
                // entry of this master change only at the edges that set its quarter's dirty
                // flag. Masters and last bursts change only at allocation, when the entry's
                // class registers are zero, so they need no term. The drop is the picked slot
                // itself. The rotation matters only while the slot has requests in more than
                // one group (multi_group, registered with the slot), and then it moves the
                // grant only past the group that the slot holds: the held group is the grant
                // at the last rotation, so the slot loads when that group equals last_rotation.
                // Reset loads the slot, and sets every dirty flag, so the slot loads again at
                // the first edge after reset, when the rotation has not stepped.
                reg  multi_group;
                reg  spare_grouped;
                reg  slot_loaded;
                wire dirty = quarter_dirty[4*subset + master/4];
                wire rotation_moves = multi_group && cand_position[5*SLOT + 3 +: 2] == last_rotation;
                wire slot_load = rst || dirty || pick_slot[SLOT] || rotation_moves;

                always @(posedge clk) begin
                    if (slot_load) begin
                        cand_valid[SLOT]             <= !rst && choice_valid;
                        cand_aged[SLOT]              <= choice_aged;
                        cand_row_hit[SLOT]           <= choice_hit;
                        cand_position[5*SLOT +: 5]   <= choice_position;
                        cand_last_burst[4*SLOT +: 4] <= choice_last_burst;
                        multi_group                  <= choice_multi_group;
                    end
                end

                // Load the spare also at the edge after a candidate load
                // The spare leaves out the offered entry, which is the candidate unless the
                // slot was picked at the last edge. A new candidate or the end of a pick
                // changes the offer, and both follow an edge at which the slot loaded.
                // slot_loaded shares the spare's enable: once set, it forces the next
                // load, which clears it again unless the slot loads once more.
                wire spare_rotation_moves = spare_grouped && cand_spare_position[5*SLOT + 3 +: 2] == last_rotation;
                wire spare_load = slot_load || slot_loaded || spare_rotation_moves;

                always @(posedge clk) begin
                    if (spare_load) begin
                        slot_loaded                        <= slot_load;
                        cand_spare_valid[SLOT]             <= !rst && spare_valid;
                        cand_spare_aged[SLOT]              <= spare_aged;
                        cand_spare_row_hit[SLOT]           <= spare_hit;
                        cand_spare_position[5*SLOT +: 5]   <= position;
                        cand_spare_last_burst[4*SLOT +: 4] <= last_burst;
                        spare_grouped                      <= spare_multi_group;
                    end
                end

                // Check that a slot never misses an update: whenever it does not load,
                // the value that the ungated register would have loaded equals the held one.
                always @(posedge clk) begin
                    if (!rst && !slot_load)
                        assert ({choice_valid, choice_aged, choice_hit, choice_position, choice_last_burst}
                                == {cand_valid[SLOT], cand_aged[SLOT], cand_row_hit[SLOT],
                                    cand_position[5*SLOT +: 5], cand_last_burst[4*SLOT +: 4]})
                            else $error("dsch_candidate: slot %0d missed an update", SLOT);
                    if (!rst && !spare_load)
                        assert ({spare_valid, spare_aged, spare_hit, position, last_burst}
                                == {cand_spare_valid[SLOT], cand_spare_aged[SLOT], cand_spare_row_hit[SLOT],
                                    cand_spare_position[5*SLOT +: 5], cand_spare_last_burst[4*SLOT +: 4]})
                            else $error("dsch_candidate: spare %0d missed an update", SLOT);
                end
            end
        end
    endgenerate

endmodule
