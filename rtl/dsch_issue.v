// Command issue

module dsch_issue (
    input  wire         clk,
    input  wire         rst,

    input  wire         pick_valid,
    input  wire [6:0]   pick_index,
    input  wire [3:0]   pick_last_burst,
    output wire         issue_ready,

    output wire         pl0_read_enable,
    output wire [6:0]   pl0_read_address,
    input  wire [63:0]  pl0_read_data,
    output wire         pl1_read_enable,
    output wire [6:0]   pl1_read_address,
    input  wire [63:0]  pl1_read_data,

    output reg          credit_return,
    output reg  [6:0]   credit_index,

    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire [95:0]  cmd_data
);

    // Hold a pick that the payload read cannot take yet
    reg       hold_valid;
    reg [6:0] hold_index;
    reg [3:0] hold_last_burst;

    wire       waiting            = pick_valid || hold_valid;
    wire [6:0] waiting_index      = hold_valid ? hold_index : pick_index;
    wire [3:0] waiting_last_burst = hold_valid ? hold_last_burst : pick_last_burst;

    // Advance the stages
    // FIFO space comes from the registered count and not from cmd_ready, so the input
    // reaches only the head register and the pop.
    reg        read_valid;
    reg [6:0]  read_index;
    reg [3:0]  read_last_burst;
    reg        sequence_valid;
    reg [95:0] sequence_command;
    reg [3:0]  sequence_last_burst;
    reg        head_valid;
    reg [1:0]  store_count;

    wire sequence_last = sequence_command[92];
    wire fifo_space    = !(head_valid && store_count == 2'd3);
    wire push          = sequence_valid && fifo_space;
    wire take_group    = read_valid && (!sequence_valid || (sequence_last && fifo_space));
    wire advance       = push && !sequence_last;
    wire read_free     = !read_valid || take_group;
    wire read_fire     = waiting && read_free;

    assign issue_ready = !waiting || read_free;

    always @(posedge clk) begin
        if (rst)
            hold_valid <= 1'b0;
        else if (read_fire)
            hold_valid <= 1'b0;
        else if (pick_valid)
            hold_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (pick_valid && !read_fire) begin
            hold_index      <= pick_index;
            hold_last_burst <= pick_last_burst;
        end
    end

    // I1: read the payload
    // Repeat the read of a group that I2 cannot take yet, because the macro
    // output is undefined after an edge without a read.
    wire       read_enable  = waiting || !read_free;
    wire [6:0] read_address = read_free ? waiting_index : read_index;

    assign pl0_read_enable  = read_enable;
    assign pl0_read_address = read_address;
    assign pl1_read_enable  = read_enable;
    assign pl1_read_address = read_address;

    wire [127:0] payload = {pl1_read_data, pl0_read_data};

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else if (read_free)
            read_valid <= read_fire;
    end

    always @(posedge clk) begin
        if (read_fire) begin
            read_index      <= waiting_index;
            read_last_burst <= waiting_last_burst;
        end
    end

    // Return the entry once the sequencer holds its payload
    always @(posedge clk) begin
        if (rst)
            credit_return <= 1'b0;
        else
            credit_return <= take_group;
    end

    always @(posedge clk) begin
        if (take_group)
            credit_index <= read_index;
    end

    // I2: step through the bursts of the group
    always @(posedge clk) begin
        if (rst)
            sequence_valid <= 1'b0;
        else if (take_group)
            sequence_valid <= 1'b1;
        else if (push && sequence_last)
            sequence_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (take_group) begin
            sequence_command[95]    <= payload[125];
            sequence_command[94]    <= payload[126];
            sequence_command[91:88] <= payload[124:121];
            sequence_command[87:84] <= payload[120:117];
            sequence_command[83:66] <= payload[116:99];
            sequence_command[56:41] <= payload[65:50];
            sequence_command[40:0]  <= payload[40:0];
            sequence_last_burst     <= read_last_burst;
        end
    end

    always @(posedge clk) begin
        if (take_group) begin
            sequence_command[93]    <= 1'b1;
            sequence_command[92]    <= read_last_burst == 4'd0;
            sequence_command[65:61] <= payload[98:94];
            sequence_command[60:57] <= 4'd0;
        end else if (advance) begin
            sequence_command[93]    <= 1'b0;
            sequence_command[92]    <= sequence_command[60:57] + 4'd1 == sequence_last_burst;
            sequence_command[65:61] <= sequence_command[65:61] + 5'd1;
            sequence_command[60:57] <= sequence_command[60:57] + 4'd1;
        end
    end

    // I3: output FIFO of a head register and three stores
    // cmd_ready drives the pop and the head load directly, because a registered ready
    // would repeat or lose a command.
    reg [95:0] head;
    reg [95:0] store [0:2];
    reg [1:0]  store_read;
    reg [1:0]  store_write;

    wire head_load  = !head_valid || cmd_ready;
    wire stored     = store_count != 2'd0;
    wire store_pop  = head_load && stored;
    wire store_push = push && !(head_load && !stored);

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (head_load)
            head_valid <= stored || push;
    end

    always @(posedge clk) begin
        if (head_load && stored)
            head <= store[store_read];
        else if (head_load && push)
            head <= sequence_command;
    end

    always @(posedge clk) begin
        if (store_push)
            store[store_write] <= sequence_command;
    end

    always @(posedge clk) begin
        if (rst) begin
            store_read  <= 2'd0;
            store_write <= 2'd0;
            store_count <= 2'd0;
        end else begin
            if (store_pop)
                store_read <= store_read == 2'd2 ? 2'd0 : store_read + 2'd1;
            if (store_push)
                store_write <= store_write == 2'd2 ? 2'd0 : store_write + 2'd1;
            if (store_push && !store_pop)
                store_count <= store_count + 2'd1;
            else if (store_pop && !store_push)
                store_count <= store_count - 2'd1;
        end
    end

    // Drive the port from the head register
    // The head can still load at the edge where a reset takes effect, so
    // cmd_data may change then with cmd_valid low, as the interface allows.
    assign cmd_valid = head_valid && !rst;
    assign cmd_data  = head;

    // Check the handshakes
    always @(posedge clk) begin
        if (!rst)
            assert (!(pick_valid && hold_valid)) else $error("dsch_issue: pick arrived while another waits");
        if (!rst && push)
            assert (sequence_command[65:61] != 5'd31 || sequence_last) else $error("dsch_issue: group runs past column 31");
    end

endmodule
