// Scheduling queue

module dsch_queue #(
    parameter QUEUE_DEPTH = 128
) (
    input  wire                     clk,
    input  wire                     rst,

    input  wire                     early_valid,
    input  wire                     early_write,
    input  wire [3:0]               early_master,
    input  wire [3:0]               early_bank,
    input  wire [17:0]              early_row,
    input  wire [4:0]               early_column,
    input  wire [4:0]               early_span,

    input  wire                     alloc_valid,
    input  wire                     alloc_write,
    input  wire [3:0]               alloc_master,
    input  wire [3:0]               alloc_bank,
    input  wire [17:0]              alloc_row,
    input  wire [4:0]               alloc_column,
    input  wire [4:0]               alloc_span,
    input  wire [4:0]               alloc_length,
    output reg  [6:0]               alloc_index,

    input  wire                     bst_valid,
    input  wire [47:0]              bst_data,

    input  wire                     pick_valid,
    input  wire [6:0]               pick_index,

    input  wire                     credit_return,
    input  wire [6:0]               credit_index,

    output wire [QUEUE_DEPTH-1:0]   entry_eligible,
    output wire [QUEUE_DEPTH-1:0]   entry_aged,
    output wire [QUEUE_DEPTH-1:0]   entry_row_hit,
    output wire [4*QUEUE_DEPTH-1:0] entry_master,
    output wire [4*QUEUE_DEPTH-1:0] entry_last_burst
);

    localparam SUBSET_SIZE = QUEUE_DEPTH / 4;

    function conflict;
        input [3:0]  bank_a;
        input [17:0] row_a;
        input [4:0]  first_a;
        input [4:0]  last_a;
        input        write_a;
        input [3:0]  bank_b;
        input [17:0] row_b;
        input [4:0]  first_b;
        input [4:0]  last_b;
        input        write_b;
        begin
            conflict = bank_a == bank_b
                    && row_a == row_b
                    && first_a <= last_b
                    && first_b <= last_a
                    && (write_a || write_b);
        end
    endfunction

    // Register the bank-state port
    reg        update_valid;
    reg [3:0]  update_bank;
    reg        update_open;
    reg [17:0] update_row;
    reg [15:0] update_ready;

    always @(posedge clk) begin
        if (rst)
            update_valid <= 1'b0;
        else
            update_valid <= bst_valid;
    end

    always @(posedge clk) begin
        if (bst_valid) begin
            update_bank  <= bst_data[47:44];
            update_open  <= bst_data[43];
            update_row   <= bst_data[42:25];
            update_ready <= bst_data[24:9];
        end
    end

    // Shadow the open rows and the ready mask
    reg [15:0]      bank_open;
    reg [15:0]      bank_ready;
    reg [18*16-1:0] bank_row;

    always @(posedge clk) begin
        if (rst) begin
            bank_open  <= 16'h0000;
            bank_ready <= 16'hffff;
        end else if (update_valid) begin
            bank_open[update_bank] <= update_open;
            bank_ready <= update_ready;
        end
    end

    genvar shadow;
    generate
        for (shadow = 0; shadow < 16; shadow = shadow + 1) begin : g_bank
            always @(posedge clk) begin
                if (update_valid && update_bank == shadow)
                    bank_row[18*shadow +: 18] <= update_row;
            end
        end
    endgenerate

    // Time the age ticks
    reg [3:0] age_timer;

    always @(posedge clk) begin
        if (rst)
            age_timer <= 4'd0;
        else
            age_timer <= age_timer + 4'd1;
    end

    wire age_tick = &age_timer;

    // Decode the entry indices
    wire [QUEUE_DEPTH-1:0] alloc_select;
    wire [QUEUE_DEPTH-1:0] pick_select;
    wire [QUEUE_DEPTH-1:0] credit_select;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_select
            assign alloc_select[entry]  = alloc_valid && alloc_index == entry;
            assign pick_select[entry]   = pick_valid && pick_index == entry;
            assign credit_select[entry] = credit_return && credit_index == entry;
        end
    endgenerate

    // Choose the entry one cycle ahead, from the early fields
    // The entry of the request allocated now is taken out first. An entry returned in this
    // cycle is not used yet, because its credit reached the ingress too late for this request.
    reg  [QUEUE_DEPTH-1:0] entry_free;
    wire [QUEUE_DEPTH-1:0] free_after = entry_free & ~alloc_select;
    reg  [4*5-1:0]         free_position;
    reg  [3:0]             subset_full;

    always @* begin : find_free
        integer subset;
        integer position;
        for (subset = 0; subset < 4; subset = subset + 1) begin
            subset_full[subset] = 1'b1;
            free_position[5*subset +: 5] = 5'd0;
            for (position = SUBSET_SIZE - 1; position >= 0; position = position - 1) begin
                if (free_after[4*position + subset]) begin
                    subset_full[subset] = 1'b0;
                    free_position[5*subset +: 5] = position[4:0];
                end
            end
        end
    end

    // Start at the master's own subset pointer, skipping full subsets
    reg  [2*16-1:0] subset_pointer;
    wire            same_master  = alloc_valid && alloc_master == early_master;
    wire [1:0]      start_subset = same_master ? alloc_index[1:0] + 2'd1 : subset_pointer[2*early_master +: 2];
    reg  [1:0]      next_subset;

    always @* begin : choose_subset
        integer step;
        next_subset = start_subset;
        for (step = 3; step >= 0; step = step - 1) begin
            if (!subset_full[start_subset + step[1:0]])
                next_subset = start_subset + step[1:0];
        end
    end

    always @(posedge clk) begin
        if (early_valid)
            alloc_index <= {free_position[5*next_subset +: 5], next_subset};
    end

    always @(posedge clk) begin
        if (rst)
            subset_pointer <= {2*16{1'b0}};
        else if (alloc_valid)
            subset_pointer[2*alloc_master +: 2] <= alloc_index[1:0] + 2'd1;
    end

    // Track the free entries
    // Each entry's free bit loads with its valid and row-hit flags (see the entry tags).

    // Find the last column of each request
    wire [4:0] early_last_column = early_column + early_span - 5'd1;
    wire [4:0] alloc_last_column = alloc_column + alloc_span - 5'd1;

    // Gather the entry fields
    wire [QUEUE_DEPTH-1:0]    entry_write;
    wire [4*QUEUE_DEPTH-1:0]  entry_bank;
    wire [18*QUEUE_DEPTH-1:0] entry_row;
    wire [5*QUEUE_DEPTH-1:0]  entry_first_column;
    wire [5*QUEUE_DEPTH-1:0]  entry_last_column;
    wire [QUEUE_DEPTH-1:0]    early_conflict;

    // Count the conflicts in groups of eight
    // The request allocated in this cycle is not in the tags yet, so it is compared on its own.
    localparam GROUPS = (QUEUE_DEPTH + 7) / 8;

    wire [8*GROUPS-1:0] padded_conflict;
    reg  [4*GROUPS-1:0] conflict_sum;
    reg                 previous_conflict;

    generate
        for (entry = 0; entry < 8 * GROUPS; entry = entry + 1) begin : g_pad
            if (entry < QUEUE_DEPTH) begin : g_used
                assign padded_conflict[entry] = early_conflict[entry];
            end else begin : g_unused
                assign padded_conflict[entry] = 1'b0;
            end
        end
    endgenerate

    reg [4*GROUPS-1:0] group_sum;

    always @* begin : count_groups
        integer group;
        integer member;
        for (group = 0; group < GROUPS; group = group + 1) begin
            group_sum[4*group +: 4] = 4'd0;
            for (member = 0; member < 8; member = member + 1)
                group_sum[4*group +: 4] = group_sum[4*group +: 4] + {3'd0, padded_conflict[8*group + member]};
        end
    end

    always @(posedge clk) begin
        if (early_valid) begin
            conflict_sum      <= group_sum;
            previous_conflict <= alloc_valid && conflict(early_bank, early_row, early_column, early_last_column, early_write,
                                                         alloc_bank, alloc_row, alloc_column, alloc_last_column, alloc_write);
        end
    end

    // Count the conflicts that the new entry must wait for
    // The entry in the pick register was counted one cycle ago. Its release reaches the
    // entries one edge after the pick (see the release register below), when the new entry
    // is already valid, so the new entry keeps that count and takes the release.
    reg [7:0] alloc_wait;

    always @* begin : count_conflicts
        integer group;
        alloc_wait = {7'd0, previous_conflict};
        for (group = 0; group < GROUPS; group = group + 1)
            alloc_wait = alloc_wait + {4'd0, conflict_sum[4*group +: 4]};
    end

    // Look up the open row of the new entry's bank
    wire alloc_bank_updated = update_valid && update_bank == alloc_bank;
    wire alloc_row_hit = alloc_bank_updated ? update_open && update_row == alloc_row
                                            : bank_open[alloc_bank] && bank_row[18*alloc_bank +: 18] == alloc_row;

    // Fetch the fields of the picked entry
    reg [3:0]  picked_bank;
    reg [17:0] picked_row;
    reg [4:0]  picked_first_column;
    reg [4:0]  picked_last_column;
    reg        picked_write;

    always @* begin : fetch_picked
        integer index;
        picked_bank         = 4'd0;
        picked_row          = 18'd0;
        picked_first_column = 5'd0;
        picked_last_column  = 5'd0;
        picked_write        = 1'b0;
        for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
            picked_bank         = picked_bank | ({4{pick_select[index]}} & entry_bank[4*index +: 4]);
            picked_row          = picked_row | ({18{pick_select[index]}} & entry_row[18*index +: 18]);
            picked_first_column = picked_first_column | ({5{pick_select[index]}} & entry_first_column[5*index +: 5]);
            picked_last_column  = picked_last_column | ({5{pick_select[index]}} & entry_last_column[5*index +: 5]);
            picked_write        = picked_write | (pick_select[index] & entry_write[index]);
        end
    end

    // Register the release of the picked entry
    // The picked entry's fields go to every entry one cycle after the pick, so the wide
    // select of the picked entry and the compare in every entry take a cycle each. An entry
    // that waits for the picked one becomes eligible one edge later than at the pick itself.
    // The release goes to the entries valid in the cycle after the pick: the picked entry
    // is no longer valid then, and an entry allocated at that edge has counted it.
    reg        release_valid;
    reg [3:0]  release_bank;
    reg [17:0] release_row;
    reg [4:0]  release_first_column;
    reg [4:0]  release_last_column;
    reg        release_write;

    always @(posedge clk) begin
        if (rst)
            release_valid <= 1'b0;
        else
            release_valid <= pick_valid;
    end

    always @(posedge clk) begin
        release_bank         <= picked_bank;
        release_row          <= picked_row;
        release_first_column <= picked_first_column;
        release_last_column  <= picked_last_column;
        release_write        <= picked_write;
    end

    // Hold the tags of each entry
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            reg        valid;
            reg        write;
            reg [3:0]  master;
            reg [3:0]  bank;
            reg [17:0] row;
            reg [4:0]  first_column;
            reg [4:0]  last_column;
            reg [3:0]  last_burst;
            reg [2:0]  age;
            reg        row_hit;
            reg [6:0]  wait_count;

            // The entry in the pick register clears at the next edge and is no longer queued.
            wire allocate = alloc_select[entry];
            wire queued   = valid && !pick_select[entry];
            wire refresh  = update_valid && update_bank == bank;
            wire released = release_valid && valid
                         && conflict(release_bank, release_row, release_first_column, release_last_column, release_write,
                                     bank, row, first_column, last_column, write);

            // The three flags of an entry share one load enable, so that one clock gate
            // serves them: reset, allocation, pick, bank-state update and credit return.
            // A flag whose own event is absent loads the value that it holds. The flags
            // are written as logic, not as selects of their held values, because
            // synthesis would turn such selects into one enable for each flag.
            wire flag_load = rst || allocate || pick_select[entry] || refresh || credit_select[entry];

            always @(posedge clk) begin
                if (flag_load) begin
                    valid             <= !rst && (allocate || (valid && !pick_select[entry]));
                    row_hit           <= (allocate && alloc_row_hit)
                                      || (!allocate && refresh && update_open && update_row == row)
                                      || (!allocate && !refresh && row_hit);
                    entry_free[entry] <= rst || (entry_free[entry] && !allocate) || credit_select[entry];
                end
            end

            always @(posedge clk) begin
                if (allocate) begin
                    write        <= alloc_write;
                    master       <= alloc_master;
                    bank         <= alloc_bank;
                    row          <= alloc_row;
                    first_column <= alloc_column;
                    last_column  <= alloc_last_column;
                    last_burst   <= alloc_length[3:0] - 4'd1;
                end
            end

            always @(posedge clk) begin
                if (allocate)
                    age <= 3'd0;
                else if (age_tick && age != 3'd7)
                    age <= age + 3'd1;
            end

            always @(posedge clk) begin
                if (allocate)
                    wait_count <= alloc_wait[6:0];
                else if (released)
                    wait_count <= wait_count - 7'd1;
            end

            // Check the entry life cycle
            always @(posedge clk) begin
                if (!rst && released)
                    assert (wait_count != 7'd0) else $error("dsch_queue: entry %0d released below zero", entry);
                if (!rst && credit_select[entry])
                    assert (!valid && !entry_free[entry]) else $error("dsch_queue: entry %0d returned twice", entry);
                if (!rst && pick_select[entry])
                    assert (valid && wait_count == 7'd0) else $error("dsch_queue: entry %0d picked while not a candidate", entry);
            end

            assign early_conflict[entry] = queued
                                        && conflict(early_bank, early_row, early_column, early_last_column, early_write,
                                                    bank, row, first_column, last_column, write);

            assign entry_write[entry]                 = write;
            assign entry_bank[4*entry +: 4]           = bank;
            assign entry_row[18*entry +: 18]          = row;
            assign entry_first_column[5*entry +: 5]   = first_column;
            assign entry_last_column[5*entry +: 5]    = last_column;
            assign entry_master[4*entry +: 4]         = master;
            assign entry_last_burst[4*entry +: 4]     = last_burst;
            assign entry_eligible[entry]              = queued && wait_count == 7'd0 && bank_ready[bank];
            assign entry_aged[entry]                  = age == 3'd7;
            assign entry_row_hit[entry]               = row_hit;
        end
    endgenerate

    // Check allocation against the credits
    always @(posedge clk) begin
        if (!rst && early_valid)
            assert (!(&subset_full)) else $error("dsch_queue: request with no free entry");
        if (!rst && alloc_valid)
            assert (|(alloc_select & entry_free)) else $error("dsch_queue: allocation of an entry in use");
        if (!rst && alloc_valid)
            assert (alloc_length != 5'd0 && alloc_length <= 5'd16) else $error("dsch_queue: burst count %0d out of range", alloc_length);
    end

endmodule
