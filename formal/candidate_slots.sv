// Candidate slot miter

module candidate_slots #(
    parameter QUEUE_DEPTH = 36
) (
    input wire                     clk,
    input wire                     rst,
    input wire [QUEUE_DEPTH-1:0]   entry_eligible,
    input wire [QUEUE_DEPTH-1:0]   entry_aged,
    input wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    input wire [4*QUEUE_DEPTH-1:0] entry_master,
    input wire [4*QUEUE_DEPTH-1:0] entry_last_burst,
    input wire [63:0]              pick_slot,
    input wire [31:0]              pick_position,
    input wire [15:0]              pick_now
);

    // Drive the ungated copy and the gated unit alike
    wire [63:0]     ungated_valid;
    wire [63:0]     ungated_aged;
    wire [63:0]     ungated_row_hit;
    wire [5*64-1:0] ungated_position;
    wire [4*64-1:0] ungated_last_burst;
    wire [63:0]     current_valid;
    wire [63:0]     current_aged;
    wire [63:0]     current_row_hit;
    wire [5*64-1:0] current_position;
    wire [4*64-1:0] current_last_burst;

    dsch_candidate_ungated #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_ungated (
        .clk              (clk),
        .rst              (rst),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst),
        .pick_slot        (pick_slot),
        .pick_position    (pick_position),
        .pick_now         (pick_now),
        .cand_valid       (ungated_valid),
        .cand_aged        (ungated_aged),
        .cand_row_hit     (ungated_row_hit),
        .cand_position    (ungated_position),
        .cand_last_burst  (ungated_last_burst)
    );

    dsch_candidate #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_current (
        .clk              (clk),
        .rst              (rst),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst),
        .pick_slot        (pick_slot),
        .pick_position    (pick_position),
        .pick_now         (pick_now),
        .cand_valid       (current_valid),
        .cand_aged        (current_aged),
        .cand_row_hit     (current_row_hit),
        .cand_position    (current_position),
        .cand_last_burst  (current_last_burst)
    );

    // Hold reset for its first two cycles
    // The class registers are unknown until the first reset edge, and both units
    // load the slot fields other than valid from them, so the slots agree from
    // the second edge. The specification's minimum reset is eight cycles.
    reg [1:0] reset_count = 2'd0;
    wire      reset_done  = reset_count == 2'd2;

    always @(posedge clk) begin
        if (rst && !reset_done)
            reset_count <= reset_count + 2'd1;
    end

    always @* begin
        if (!reset_done)
            assume (rst);
    end

    // Keep the last two cycles' inputs
    reg                     past_rst;
    reg                     before_rst;
    reg [QUEUE_DEPTH-1:0]   past_eligible;
    reg [QUEUE_DEPTH-1:0]   before_eligible;
    reg [4*QUEUE_DEPTH-1:0] past_master;
    reg [4*QUEUE_DEPTH-1:0] past_last_burst;

    always @(posedge clk) begin
        past_rst        <= rst;
        before_rst      <= past_rst;
        past_eligible   <= entry_eligible;
        before_eligible <= past_eligible;
        past_master     <= entry_master;
        past_last_burst <= entry_last_burst;
    end

    // Rank each master's slots as the arbiter does
    reg [63:0]     offer;
    reg [63:0]     picked_slot;
    reg [4:0]      picked_position;
    reg [15:0]     offering;
    reg [3:0]      ranked;
    reg            offered;
    reg [1:0]      turn;
    integer        owner;
    integer        step;

    always @* begin
        picked_position = 5'd0;
        for (owner = 0; owner < 16; owner = owner + 1) begin
            ranked = current_valid[4*owner +: 4];
            if (|(ranked & current_aged[4*owner +: 4]))
                ranked = ranked & current_aged[4*owner +: 4];
            else if (|(ranked & current_row_hit[4*owner +: 4]))
                ranked = ranked & current_row_hit[4*owner +: 4];
            offer[4*owner +: 4] = 4'd0;
            offered             = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                turn = u_current.rotation + step[1:0];
                if (!offered && ranked[turn]) begin
                    offered               = 1'b1;
                    offer[4*owner + turn] = 1'b1;
                    if (pick_now[owner])
                        picked_position = current_position[5*(4*owner + turn) +: 5];
                end
            end
            offering[owner]           = |current_valid[4*owner +: 4];
            picked_slot[4*owner +: 4] = {4{pick_now[owner]}} & offer[4*owner +: 4];
        end
    end

    // Pick one offering master at most
    always @* begin
        assume ((pick_now & (pick_now - 16'd1)) == 16'd0);
        assume ((pick_now & ~offering) == 16'd0);
    end

    // Name the entry picked at the last edge
    // The arbiter registers the picked slot (pick_slot), cleared by reset, and
    // the decoded position of the picked index (pick_position).
    reg [63:0] past_pick;
    reg [4:0]  past_position;

    always @(posedge clk) begin
        past_pick     <= rst ? 64'd0 : picked_slot;
        past_position <= picked_position;
    end

    always @* begin
        if (reset_done) begin
            assume (pick_slot == past_pick);
            if (|pick_slot)
                assume (pick_position == 32'd1 << past_position);
        end
    end

    // Constrain the queue side
    // A master or last burst changes only at allocation, which takes a free
    // entry. A free entry was not valid in the cycle before, and a valid entry
    // that was eligible one cycle earlier is still valid, so the entry was not
    // eligible in either of the two cycles before, or a reset cleared its class
    // registers. A picked entry is not eligible in the cycle of its pick, since
    // the queue's pick select clears queued.
    genvar entry;
    genvar master;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            always @* begin
                if (reset_done && (entry_master[4*entry +: 4] != past_master[4*entry +: 4]
                                   || entry_last_burst[4*entry +: 4] != past_last_burst[4*entry +: 4]))
                    assume (past_rst || (!past_eligible[entry] && (before_rst || !before_eligible[entry])));
            end

            for (master = 0; master < 16; master = master + 1) begin : g_master
                always @* begin
                    if (pick_slot[4*master + entry % 4] && pick_position[entry / 4])
                        assume (!entry_eligible[entry]);
                end
            end
        end
    endgenerate

    // Give every entry to master 0 or master 5
    // The slot logic is the same for each master, and the two masters lie in two
    // quarters, so a slot also sees the dirty flag of the other quarter change.
    // With all 16 masters the induction had not ended after 30 minutes.
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_two_masters
            always @* begin
                assume (entry_master[4*entry +: 4] == 4'd0 || entry_master[4*entry +: 4] == 4'd5);
            end
        end
    endgenerate

    // Compare the slots in every cycle after reset
    // The class registers and the rotation are compared too, and the class
    // registers are checked against the last cycle's eligible entries, so that
    // the induction need not rebuild them from earlier cycles.
    always @* begin
        if (reset_done) begin
            assert ((u_ungated.class_aged | u_ungated.class_hit | u_ungated.class_other)
                    == (past_rst ? {QUEUE_DEPTH{1'b0}} : past_eligible));
            assert (u_current.class_aged == u_ungated.class_aged);
            assert (u_current.class_hit == u_ungated.class_hit);
            assert (u_current.class_other == u_ungated.class_other);
            assert (u_current.rotation == u_ungated.rotation);
            assert (u_current.master_rotation == u_ungated.master_rotation);
            assert (current_valid == ungated_valid);
            assert (current_aged == ungated_aged);
            assert (current_row_hit == ungated_row_hit);
            assert (current_position == ungated_position);
            assert (current_last_burst == ungated_last_burst);
        end
    end

endmodule

// Candidate choice rule

module candidate_choice #(
    parameter QUEUE_DEPTH = 96,
    parameter MASTER = 0
) (
    input wire                     clk,
    input wire                     rst,
    input wire [QUEUE_DEPTH-1:0]   entry_eligible,
    input wire [QUEUE_DEPTH-1:0]   entry_aged,
    input wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    input wire [4*QUEUE_DEPTH-1:0] entry_master,
    input wire [4*QUEUE_DEPTH-1:0] entry_last_burst,
    input wire [63:0]              pick_slot,
    input wire [31:0]              pick_position,
    input wire [15:0]              pick_now
);

    // Drive the ungated copy
    wire [63:0]     cand_valid;
    wire [63:0]     cand_aged;
    wire [63:0]     cand_row_hit;
    wire [5*64-1:0] cand_position;
    wire [4*64-1:0] cand_last_burst;

    dsch_candidate_ungated #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_ungated (
        .clk              (clk),
        .rst              (rst),
        .entry_eligible   (entry_eligible),
        .entry_aged       (entry_aged),
        .entry_row_hit    (entry_row_hit),
        .entry_master     (entry_master),
        .entry_last_burst (entry_last_burst),
        .pick_slot        (pick_slot),
        .pick_position    (pick_position),
        .pick_now         (pick_now),
        .cand_valid       (cand_valid),
        .cand_aged        (cand_aged),
        .cand_row_hit     (cand_row_hit),
        .cand_position    (cand_position),
        .cand_last_burst  (cand_last_burst)
    );

    // Start from a reset
    // The class registers are unknown until the first reset edge.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started)
            assume (rst);
    end

    // Read the class registers and the rotation
    wire [QUEUE_DEPTH-1:0] class_aged  = u_ungated.class_aged;
    wire [QUEUE_DEPTH-1:0] class_hit   = u_ungated.class_hit;
    wire [QUEUE_DEPTH-1:0] class_other = u_ungated.class_other;
    wire [1:0]             rotation    = u_ungated.rotation;

    // Pad the entry fields to 128 entries
    wire [127:0] padded_aged;
    wire [127:0] padded_hit;
    wire [127:0] padded_other;
    wire [511:0] padded_master;
    wire [511:0] padded_last_burst;

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_pad
            if (entry < QUEUE_DEPTH) begin : g_used
                assign padded_aged[entry]              = class_aged[entry];
                assign padded_hit[entry]               = class_hit[entry];
                assign padded_other[entry]             = class_other[entry];
                assign padded_master[4*entry +: 4]     = entry_master[4*entry +: 4];
                assign padded_last_burst[4*entry +: 4] = entry_last_burst[4*entry +: 4];
            end else begin : g_unused
                assign padded_aged[entry]              = 1'b0;
                assign padded_hit[entry]               = 1'b0;
                assign padded_other[entry]             = 1'b0;
                assign padded_master[4*entry +: 4]     = 4'd0;
                assign padded_last_burst[4*entry +: 4] = 4'd0;
            end
        end
    endgenerate

    // Rank the master's four slots as the arbiter does
    wire [3:0] slot_valid = cand_valid[4*MASTER +: 4];
    wire [3:0] slot_aged  = slot_valid & cand_aged[4*MASTER +: 4];
    wire [3:0] slot_hit   = slot_valid & cand_row_hit[4*MASTER +: 4];
    wire [3:0] ranked     = |slot_aged ? slot_aged : |slot_hit ? slot_hit : slot_valid;

    reg [3:0] offer;
    reg [4:0] offer_position;
    reg       offered;
    reg [1:0] turn;
    integer   step;

    always @* begin
        offer          = 4'd0;
        offer_position = 5'd0;
        offered        = 1'b0;
        for (step = 0; step < 4; step = step + 1) begin
            turn = rotation + step[1:0];
            if (!offered && ranked[turn]) begin
                offered        = 1'b1;
                offer[turn]    = 1'b1;
                offer_position = cand_position[5*(4*MASTER + turn) +: 5];
            end
        end
    end

    // Keep the last cycle's inputs and offer
    reg                     past_rst;
    reg                     before_rst;
    reg [QUEUE_DEPTH-1:0]   past_eligible;
    reg [QUEUE_DEPTH-1:0]   before_eligible;
    reg [4*QUEUE_DEPTH-1:0] past_master;
    reg [4*QUEUE_DEPTH-1:0] past_last_burst;
    reg [3:0]               past_pick;
    reg [4:0]               past_offer_position;

    always @(posedge clk) begin
        past_rst            <= rst;
        before_rst          <= past_rst;
        past_eligible       <= entry_eligible;
        before_eligible     <= past_eligible;
        past_master         <= entry_master;
        past_last_burst     <= entry_last_burst;
        past_pick           <= {4{pick_now[MASTER]}} & offer;
        past_offer_position <= offer_position;
    end

    // Pick one master at most, and this master only while it offers
    // The arbiter grants one offering master in a cycle (pick_now). The other
    // masters' picks are left free, since only this master's slots are proven.
    always @* begin
        assume ((pick_now & (pick_now - 16'd1)) == 16'd0);
        if (pick_now[MASTER])
            assume (|slot_valid);
    end

    // Name the entry picked at the last edge
    // The arbiter registers the picked slot (pick_slot), cleared by reset, and
    // the decoded position of the picked index (pick_position).
    always @* begin
        if (started) begin
            assume (pick_slot[4*MASTER +: 4] == (past_rst ? 4'd0 : past_pick));
            if (|pick_slot[4*MASTER +: 4])
                assume (pick_position == 32'd1 << past_offer_position);
        end
    end

    // Constrain the queue side
    // A master or last burst changes only at allocation, which takes a free
    // entry. A free entry was not valid in the cycle before, and a valid entry
    // that was eligible one cycle earlier is still valid, so the entry was not
    // eligible in either of the two cycles before, or a reset cleared its class
    // registers. A picked entry is not eligible in the cycle of its pick, since
    // the queue's pick select clears queued.
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            always @* begin
                if (started && (entry_master[4*entry +: 4] != past_master[4*entry +: 4]
                                || entry_last_burst[4*entry +: 4] != past_last_burst[4*entry +: 4]))
                    assume (past_rst || (!past_eligible[entry] && (before_rst || !before_eligible[entry])));
                if (pick_slot[4*MASTER + entry % 4] && pick_position[entry / 4])
                    assume (!entry_eligible[entry]);
            end
        end
    endgenerate

    // Form the expected result of each slot
    // An entry takes part when it is of this master and subset and has a class,
    // unless it was picked at the last edge or the slot's held entry is picked now.
    // The class code is 3 for aged, 2 for a row hit, 1 for the others.
    wire [255:0] padded_class;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_class
            assign padded_class[2*entry +: 2] = padded_aged[entry] ? 2'd3 : padded_hit[entry] ? 2'd2
                                              : padded_other[entry] ? 2'd1 : 2'd0;
        end
    endgenerate

    reg [127:0] member;
    reg [127:0] best_member;
    reg [7:0]   best_class;
    reg [1:0]   code;
    integer     subset;
    integer     point;

    always @* begin
        for (subset = 0; subset < 4; subset = subset + 1) begin
            best_class[2*subset +: 2] = 2'd0;
            for (point = 0; point < 32; point = point + 1) begin
                code = padded_class[2*(4*point + subset) +: 2];
                member[32*subset + point] = padded_master[4*(4*point + subset) +: 4] == MASTER && code != 2'd0
                    && !(pick_slot[4*MASTER + subset] && pick_position[point])
                    && !(pick_now[MASTER] && offer[subset] && cand_valid[4*MASTER + subset]
                         && cand_position[5*(4*MASTER + subset) +: 5] == point);
                if (member[32*subset + point] && code > best_class[2*subset +: 2])
                    best_class[2*subset +: 2] = code;
            end
            for (point = 0; point < 32; point = point + 1)
                best_member[32*subset + point] = member[32*subset + point]
                                               && padded_class[2*(4*point + subset) +: 2] == best_class[2*subset +: 2];
        end
    end

    // Hold the expected result for the next cycle
    reg [127:0] expect_member;
    reg [127:0] expect_best;
    reg [7:0]   expect_class;
    reg [19:0]  picked_position;

    always @(posedge clk) begin
        expect_member   <= member;
        expect_best     <= best_member;
        expect_class    <= best_class;
        picked_position <= cand_position[5*4*MASTER +: 20];
    end

    // Check each slot of the master after every edge
    // The unit's own ranking must offer the arbiter's slot, since only that slot
    // sees the pick.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            localparam SLOT = 4 * MASTER + slot;
            wire       valid      = cand_valid[SLOT];
            wire [4:0] position   = cand_position[5*SLOT +: 5];
            wire [6:0] index      = {position, slot[1:0]};
            wire [1:0] best       = expect_class[2*slot +: 2];
            wire [31:0] members   = expect_member[32*slot +: 32];
            wire [31:0] best_ones = expect_best[32*slot +: 32];

            always @* begin
                assert (u_ungated.offer_slot[SLOT] == offer[slot]);

                if (started && past_rst)
                    assert (!valid);

                if (started && !past_rst) begin
                    assert (valid == (best != 2'd0));
                    assert (cand_aged[SLOT] == (best == 2'd3));
                    assert (cand_row_hit[SLOT] == (best == 2'd2));
                    if (valid) begin
                        assert (members[position]);
                        assert (best_ones[position]);
                        if (past_pick[slot])
                            assert (position != picked_position[5*slot +: 5]);
                    end
                end

                if (started && valid) begin
                    assert (index < QUEUE_DEPTH);
                    assert (padded_master[4*index +: 4] == MASTER);
                    assert (cand_last_burst[4*SLOT +: 4] == padded_last_burst[4*index +: 4]);
                    assert (!(pick_slot[SLOT] && pick_position[position]));
                end
            end
        end
    endgenerate

endmodule
