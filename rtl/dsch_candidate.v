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
    input  wire [15:0]              pick_now,

    output reg  [63:0]              cand_valid,
    output reg  [63:0]              cand_aged,
    output reg  [63:0]              cand_row_hit,
    output reg  [5*64-1:0]          cand_position,
    output reg  [4*64-1:0]          cand_last_burst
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
                    class_aged[entry]             <= !rst && next_aged[entry];
                    class_hit[entry]              <= !rst && next_hit[entry];
                    class_other[entry]            <= !rst && next_other[entry];
                end
            end

        end
    endgenerate

    // Rotate the group priority
    // This register steps with the arbiter's rotation. The slots read the copies
    // below, which must equal it, and it is kept for those checks.
    reg [1:0] rotation;

    always @(posedge clk) begin
        if (rst)
            rotation <= 2'd0;
        else
            rotation <= rotation + 2'd1;
    end

    // Repeat the rotation for each master
    // The rotation drives the group priority of every slot and the ranking of
    // the offered slot, several hundred loads across the stage. Each master's
    // slots read a copy of their own, which counts from its own value, so that
    // synthesis keeps the copies apart.
    reg [2*16-1:0] master_rotation;

    genvar copy;
    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : g_rotation
            always @(posedge clk) begin
                if (rst)
                    master_rotation[2*copy +: 2] <= 2'd0;
                else
                    master_rotation[2*copy +: 2] <= master_rotation[2*copy +: 2] + 2'd1;
            end

            always @(posedge clk) begin
                if (!rst)
                    assert (master_rotation[2*copy +: 2] == rotation)
                        else $error("dsch_candidate: rotation copy %0d differs", copy);
            end
        end
    endgenerate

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

    // Rank the slots of a master as the arbiter does
    function automatic [3:0] slot_grant(input [3:0] valid, input [3:0] aged, input [3:0] hit,
                                        input [1:0] turn);
        reg [3:0] choice;
        integer   step;
        begin
            choice = |(valid & aged) ? valid & aged : |(valid & hit) ? valid & hit : valid;
            slot_grant = 4'd0;
            for (step = 3; step >= 0; step = step - 1)
                if (choice[turn + step[1:0]])
                    slot_grant = 4'd1 << (turn + step[1:0]);
        end
    endfunction

    // Find the slot that each master offers
    // The arbiter ranks the registered slots the same way, so only this slot of a
    // master can be picked at the coming edge.
    wire [63:0] offer_slot;

    genvar ranked;
    generate
        for (ranked = 0; ranked < 16; ranked = ranked + 1) begin : g_offer
            assign offer_slot[4*ranked +: 4] = slot_grant(cand_valid[4*ranked +: 4], cand_aged[4*ranked +: 4],
                                                          cand_row_hit[4*ranked +: 4], master_rotation[2*ranked +: 2]);
        end
    endgenerate

    // C2: choose one entry for each master and subset
    // Entry 4*p+s is position p of subset s. Positions form four groups of eight, and
    // the group priority rotates while the lowest position wins inside a group.

    genvar master;
    generate
        for (master = 0; master < 16; master = master + 1) begin : g_master
            for (subset = 0; subset < 4; subset = subset + 1) begin : g_subset
                localparam SLOT = 4 * master + subset;
                wire [1:0] rotation      = master_rotation[2*master +: 2];

                reg [31:0] drop;
                reg [31:0] held;
                reg        held_high;
                reg        held_low;
                reg [31:0] aged;
                reg [31:0] hit;
                reg [31:0] other;
                reg [31:0] request;
                reg [31:0] lowest;
                reg [3:0]  group_request;
                reg [3:0]  group_grant;
                reg [2:0]  group_position;
                reg [3:0]  group_last_burst;
                reg [4:0]  position;
                reg [3:0]  last_burst;
                reg        own;
                reg        taken;
                integer    point;
                integer    group;
                integer    step;

                always @* begin
                    // Drop the entry picked at the last edge
                    // C1 saw it before the pick, so without this its slot would offer it again at
                    // the next edge. Only this slot can hold it: the picked slot names its master
                    // and subset, and the decoded position names the entry within the subset.
                    for (point = 0; point < 32; point = point + 1) begin
                        drop[point] = pick_slot[SLOT] & pick_position[point];
                        held[point] = cand_valid[SLOT] && cand_position[5*SLOT +: 5] == point;
                    end

                    // Read the held entry's present class, and leave it out of the choice
                    held_high = 1'b0;
                    held_low  = 1'b0;
                    for (point = 0; point < 32; point = point + 1) begin
                        held_high = held_high | (held[point] & (padded_aged[4*point + subset] | padded_hit[4*point + subset]));
                        held_low  = held_low  | (held[point] & (padded_aged[4*point + subset] | padded_other[4*point + subset]));
                    end

                    for (point = 0; point < 32; point = point + 1) begin
                        own          = padded_master[4*(4*point + subset) +: 4] == master && !drop[point] && !held[point];
                        aged[point]  = own & padded_aged[4*point + subset];
                        hit[point]   = own & padded_hit[4*point + subset];
                        other[point] = own & padded_other[4*point + subset];
                    end

                    for (point = 0; point < 32; point = point + 1)
                        request[point] = aged[point] | (~|aged & (hit[point] | (~|hit & other[point])));

                    for (group = 0; group < 4; group = group + 1) begin
                        group_request[group] = |request[8*group +: 8];
                        taken = 1'b0;
                        for (point = 8 * group; point < 8 * group + 8; point = point + 1) begin
                            lowest[point] = request[point] & ~taken;
                            taken = taken | request[point];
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
                        for (point = 8 * group; point < 8 * group + 8; point = point + 1) begin
                            group_position   = group_position | ({3{lowest[point]}} & point[2:0]);
                            group_last_burst = group_last_burst | ({4{lowest[point]}} & padded_last_burst[4*(4*point + subset) +: 4]);
                        end
                        position   = position | ({5{group_grant[group]}} & {group[1:0], group_position});
                        last_burst = last_burst | ({4{group_grant[group]}} & group_last_burst);
                    end
                end


                // Keep the held entry unless it is picked now or a better class waits
                // The held entry's class code (aged 3, hit 2, other 1, none 0) is read from the
                // class registers, and the choice above is the best entry other than the held
                // one and the one picked at the last edge. At the edge of the slot's pick the
                // slot takes that choice, so it offers the next entry at once. pick_now comes
                // from the arbiter in the same cycle, and selects only the register inputs.
                wire [1:0] held_class   = {held_high, held_low};
                wire [1:0] choice_class = |aged ? 2'd3 : |hit ? 2'd2 : |other ? 2'd1 : 2'd0;
                wire       picked       = offer_slot[SLOT] & pick_now[master];
                wire       keep         = !picked && held_class != 2'd0 && held_class >= choice_class;

                wire       next_valid      = keep || |request;
                wire       next_aged       = keep ? held_class == 2'd3 : |aged;
                wire       next_row_hit    = keep ? held_class == 2'd2 : ~|aged & |hit;
                wire [4:0] next_position   = keep ? cand_position[5*SLOT +: 5] : position;
                wire [3:0] next_last_burst = keep ? cand_last_burst[4*SLOT +: 4] : last_burst;

                // Load the slot only when its inputs may have changed
                // The class registers of an entry of this master change only at the edges
                // that set its quarter's dirty flag. Masters and last bursts change only at
                // allocation, when the entry's class registers are zero. While nothing
                // changes, the held entry keeps the best class and is kept, so the rotation
                // needs no term. Only the offered slot can be picked, so it loads in every
                // cycle, and at its pick it has already left the picked entry out, so the
                // drop of the next cycle needs no term either. Reset loads the slot, and sets
                // every dirty flag, so the slot loads again at the first edge after reset.
                wire dirty     = quarter_dirty[4*subset + master/4];
                wire slot_load = rst || dirty || offer_slot[SLOT];

                always @(posedge clk) begin
                    if (slot_load) begin
                        cand_valid[SLOT]             <= !rst && next_valid;
                        cand_aged[SLOT]              <= next_aged;
                        cand_row_hit[SLOT]           <= next_row_hit;
                        cand_position[5*SLOT +: 5]   <= next_position;
                        cand_last_burst[4*SLOT +: 4] <= next_last_burst;
                    end
                end

                // Check that a slot never misses an update: whenever it does not load,
                // the value that the ungated register would have loaded equals the held one.
                always @(posedge clk) begin
                    if (!rst && !slot_load)
                        assert ({next_valid, next_aged, next_row_hit, next_position, next_last_burst}
                                == {cand_valid[SLOT], cand_aged[SLOT], cand_row_hit[SLOT],
                                    cand_position[5*SLOT +: 5], cand_last_burst[4*SLOT +: 4]})
                            else $error("dsch_candidate: slot %0d missed an update", SLOT);
                end

                // Check that the held entry is a queued entry of this master
                always @(posedge clk) begin
                    if (!rst && cand_valid[SLOT])
                        assert (padded_master[4*(4*cand_position[5*SLOT +: 5] + subset) +: 4] == master)
                            else $error("dsch_candidate: slot %0d holds an entry of another master", SLOT);
                end
            end
        end
    endgenerate

endmodule
