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
    input  wire [15:0]              pick_master,
    input  wire [1:0]               pick_subset,

    output reg  [63:0]              cand_valid,
    output reg  [63:0]              cand_aged,
    output reg  [63:0]              cand_row_hit,
    output reg  [5*64-1:0]          cand_position,
    output reg  [4*64-1:0]          cand_last_burst,

    output reg  [15:0]              cand_spare_valid,
    output reg  [15:0]              cand_spare_aged,
    output reg  [15:0]              cand_spare_row_hit,
    output reg  [5*16-1:0]          cand_spare_position,
    output reg  [3:0]               cand_spare_last_burst
);

    // C1: register the class of every entry
    // An entry's class registers load only when its class changes, or at reset. The
    // compare sits in front of the clock gate, not on the loop: the class inputs come
    // from the queue, and the pick reaches them through the queue's registered pick.
    reg [QUEUE_DEPTH-1:0] class_aged;
    reg [QUEUE_DEPTH-1:0] class_hit;
    reg [QUEUE_DEPTH-1:0] class_other;
    reg [4*QUEUE_DEPTH-1:0] class_last_burst;

    wire [QUEUE_DEPTH-1:0] next_aged  = entry_eligible & entry_aged;
    wire [QUEUE_DEPTH-1:0] next_hit   = entry_eligible & ~entry_aged & entry_row_hit;
    wire [QUEUE_DEPTH-1:0] next_other = entry_eligible & ~entry_aged & ~entry_row_hit;
    wire [QUEUE_DEPTH-1:0] class_change = (next_aged ^ class_aged) | (next_hit ^ class_hit)
                                        | (next_other ^ class_other);

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_class
            // The last burst is copied with the class, for the spare's read at the
            // arbiter (below). An entry's last burst is written at its allocation and
            // holds while the entry is queued, and the entry gains a class only after
            // that write, so the copy equals it whenever the entry has a class. The
            // copy shares the class registers' load enable and so their clock gate.
            always @(posedge clk) begin
                if (rst || class_change[entry]) begin
                    class_aged[entry]             <= !rst && next_aged[entry];
                    class_hit[entry]              <= !rst && next_hit[entry];
                    class_other[entry]            <= !rst && next_other[entry];
                    class_last_burst[4*entry +: 4] <= entry_last_burst[4*entry +: 4];
                end
            end

            always @(posedge clk) begin
                if (!rst && (class_aged[entry] || class_hit[entry] || class_other[entry]))
                    assert (class_last_burst[4*entry +: 4] == entry_last_burst[4*entry +: 4])
                        else $error("dsch_candidate: last-burst copy of entry %0d differs", entry);
            end
        end
    endgenerate

    // Rotate the group priority
    // This register steps with the arbiter's rotation. The slots and spares read
    // the copies below, which must equal it; it is kept for those checks.
    reg [1:0] rotation;

    always @(posedge clk) begin
        if (rst)
            rotation <= 2'd0;
        else
            rotation <= rotation + 2'd1;
    end

    // Repeat the rotation for each master
    // The rotation drives the group priority of every slot and the ranking of
    // every spare, several hundred loads across the stage. Each master's slots
    // and spare read a copy of their own, which counts from its own value, so
    // that synthesis keeps the copies apart.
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
    wire [511:0] padded_class_last_burst;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_pad
            if (entry < QUEUE_DEPTH) begin : g_used
                assign padded_aged[entry]                = class_aged[entry];
                assign padded_hit[entry]                 = class_hit[entry];
                assign padded_other[entry]               = class_other[entry];
                assign padded_master[4*entry +: 4]       = entry_master[4*entry +: 4];
                assign padded_last_burst[4*entry +: 4]   = entry_last_burst[4*entry +: 4];
                assign padded_change[entry]              = class_change[entry];
                assign padded_class_last_burst[4*entry +: 4] = class_last_burst[4*entry +: 4];
            end else begin : g_unused
                assign padded_aged[entry]                = 1'b0;
                assign padded_hit[entry]                 = 1'b0;
                assign padded_other[entry]               = 1'b0;
                assign padded_master[4*entry +: 4]       = 4'd0;
                assign padded_last_burst[4*entry +: 4]   = 4'd0;
                assign padded_change[entry]              = 1'b0;
                assign padded_class_last_burst[4*entry +: 4] = 4'd0;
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

    // C2: choose one entry for each master and subset
    // Entry 4*p+s is position p of subset s. Positions form four groups of eight, and
    // the group priority rotates while the lowest position wins inside a group.
    wire [64*32-1:0] slot_aged;
    wire [64*32-1:0] slot_hit;
    wire [64*32-1:0] slot_other;

    genvar master;
    generate
        for (master = 0; master < 16; master = master + 1) begin : g_master
            for (subset = 0; subset < 4; subset = subset + 1) begin : g_subset
                localparam SLOT = 4 * master + subset;
                wire [1:0] rotation      = master_rotation[2*master +: 2];
                wire [1:0] last_rotation = rotation - 2'd1;

                reg [31:0] drop;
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
                    for (point = 0; point < 32; point = point + 1)
                        drop[point] = pick_slot[SLOT] & pick_position[point];

                    for (point = 0; point < 32; point = point + 1) begin
                        own          = padded_master[4*(4*point + subset) +: 4] == master && !drop[point];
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

                // The slot's entries, for the spare of its master
                assign slot_aged[32*SLOT +: 32]  = aged;
                assign slot_hit[32*SLOT +: 32]   = hit;
                assign slot_other[32*SLOT +: 32] = other;

                // Load the slot only when its inputs may have changed
                // The slot's result is a function of its entries' class registers, masters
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
                wire dirty = quarter_dirty[4*subset + master/4];
                wire rotation_moves = multi_group && cand_position[5*SLOT + 3 +: 2] == last_rotation;
                wire slot_load = rst || dirty || pick_slot[SLOT] || rotation_moves;

                always @(posedge clk) begin
                    if (slot_load) begin
                        cand_valid[SLOT]             <= !rst && |request;
                        cand_aged[SLOT]              <= |aged;
                        cand_row_hit[SLOT]           <= ~|aged & |hit;
                        cand_position[5*SLOT +: 5]   <= position;
                        cand_last_burst[4*SLOT +: 4] <= last_burst;
                        multi_group                  <= (group_request & (group_request - 4'd1)) != 4'd0;
                    end
                end

                // Check that a slot never misses an update: whenever it does not load,
                // the value that the ungated register would have loaded equals the held one.
                always @(posedge clk) begin
                    if (!rst && !slot_load)
                        assert ({|request, |aged, ~|aged & |hit, position, last_burst}
                                == {cand_valid[SLOT], cand_aged[SLOT], cand_row_hit[SLOT],
                                    cand_position[5*SLOT +: 5], cand_last_burst[4*SLOT +: 4]})
                            else $error("dsch_candidate: slot %0d missed an update", SLOT);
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

    // C3: choose a spare for each master, in the slot that the master offers
    // The spare is the best entry of that slot other than the offered one and the one
    // picked at the last edge, chosen as C2 chooses. If the master is picked, its slot
    // still shows the picked entry in the next cycle, and the arbiter offers the spare
    // in its place. Only the offered slot of a master can be picked, so one spare for
    // each master serves all four of its slots.
    generate
        for (master = 0; master < 16; master = master + 1) begin : g_spare
            // Find the offered slot and entry
            // The arbiter ranks the slots with the spare in place of the slot picked at
            // the last edge. The ranking is repeated here for each slot that may have
            // been picked, so that the late pick registers only select the result, and
            // the arbiter's loop does not drive the spare's selection.
            wire [1:0] rotation  = master_rotation[2*master +: 2];
            wire [3:0] recent    = pick_slot[4*master +: 4];
            wire [3:0] valid     = cand_valid[4*master +: 4];
            wire [3:0] aged_slot = cand_aged[4*master +: 4];
            wire [3:0] hit_slot  = cand_row_hit[4*master +: 4];

            reg [3:0] slot;
            reg [4:0] offer_at;
            reg [3:0] in_place;
            integer   picked;
            integer   subset_index;

            always @* begin
                slot = |recent ? 4'd0 : slot_grant(valid, aged_slot, hit_slot, rotation);
                for (picked = 0; picked < 4; picked = picked + 1) begin
                    in_place = 4'd1 << picked;
                    slot = slot | ({4{recent[picked]}}
                                   & slot_grant((valid & ~in_place) | ({4{cand_spare_valid[master]}} & in_place),
                                                (aged_slot & ~in_place) | ({4{cand_spare_aged[master]}} & in_place),
                                                (hit_slot & ~in_place) | ({4{cand_spare_row_hit[master]}} & in_place),
                                                rotation));
                end
                offer_at = 5'd0;
                for (subset_index = 0; subset_index < 4; subset_index = subset_index + 1)
                    offer_at = offer_at | ({5{slot[subset_index]}}
                                           & (recent[subset_index] ? cand_spare_position[5*master +: 5]
                                                                   : cand_position[5*(4*master + subset_index) +: 5]));
            end

            reg [31:0]  aged;
            reg [31:0]  hit;
            reg [31:0]  other;
            reg [31:0]  request;
            reg [31:0]  lowest;
            reg [3:0]   group_request;
            reg [3:0]   group_grant;
            reg [2:0]   group_position;
            reg [4:0]   position;
            reg         offered;
            reg         taken;
            integer     point;
            integer     group;
            integer     step;

            always @* begin
                // Take the offered slot's entries, without the offered one
                for (point = 0; point < 32; point = point + 1) begin
                    offered     = offer_at == point;
                    aged[point]  = 1'b0;
                    hit[point]   = 1'b0;
                    other[point] = 1'b0;
                    for (subset_index = 0; subset_index < 4; subset_index = subset_index + 1) begin
                        aged[point]  = aged[point]  | (slot[subset_index] & slot_aged[32*(4*master + subset_index) + point]);
                        hit[point]   = hit[point]   | (slot[subset_index] & slot_hit[32*(4*master + subset_index) + point]);
                        other[point] = other[point] | (slot[subset_index] & slot_other[32*(4*master + subset_index) + point]);
                    end
                    aged[point]  = aged[point] & ~offered;
                    hit[point]   = hit[point] & ~offered;
                    other[point] = other[point] & ~offered;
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
                for (group = 0; group < 4; group = group + 1) begin
                    group_position   = 3'd0;
                    for (point = 8 * group; point < 8 * group + 8; point = point + 1)
                        group_position   = group_position | ({3{lowest[point]}} & point[2:0]);
                    position   = position | ({5{group_grant[group]}} & {group[1:0], group_position});
                end

            end

            // Load the spare while the master has a candidate
            // The arbiter reads the spare only in the cycle after the master was picked,
            // and a master with no candidate offers nothing and cannot be picked.
            wire spare_load = rst || |cand_valid[4*master +: 4] || cand_spare_valid[master];

            always @(posedge clk) begin
                if (spare_load) begin
                    cand_spare_valid[master]             <= !rst && |request;
                    cand_spare_aged[master]              <= |aged;
                    cand_spare_row_hit[master]           <= ~|aged & |hit;
                    cand_spare_position[5*master +: 5]   <= position;
                end
            end

            // Check that the spare loaded at every edge at which its master was picked
            reg spare_loaded;

            always @(posedge clk) begin
                spare_loaded <= spare_load;
                if (!rst && |pick_slot[4*master +: 4])
                    assert (spare_loaded)
                        else $error("dsch_candidate: spare of master %0d missed the edge of its pick", master);
            end
        end
    endgenerate

    // Read the last burst of the spare of the master picked at the last edge
    // Only that master's spare can be offered in this cycle, so one read serves all.
    // The picked master and subset come from registers of their own, and the
    // subset selects first, so that the read is ready before the arbiter's slot
    // ranking. The read takes the copies registered with the class (C1), which
    // drive nothing else, so that it can be placed by the arbiter and not by the
    // queue's registers.
    reg [4:0]   recent_position;
    reg [127:0] subset_last_burst;

    always @* begin : spare_last_burst
        integer index;
        recent_position = 5'd0;
        for (index = 0; index < 16; index = index + 1)
            recent_position = recent_position | ({5{pick_master[index]}} & cand_spare_position[5*index +: 5]);
        for (index = 0; index < 32; index = index + 1)
            subset_last_burst[4*index +: 4] = padded_class_last_burst[4*(4*index + pick_subset) +: 4];
        cand_spare_last_burst = subset_last_burst[4*recent_position +: 4];
    end

endmodule
