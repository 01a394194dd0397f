// Input FIFO

module pc_input_fifo (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,
    input  wire        write_request,
    input  wire [25:0] write_entry,
    input  wire        read_request,
    output wire [25:0] head_entry,
    output wire        empty,
    output wire        full,
    output reg         stat_overflow
);

    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [15:0] read_select;
    wire [25:0] entry_word [0:15];

    // Occupancy from the pointers, wrap bit included
    assign empty = write_pointer == read_pointer;
    assign full = (write_pointer[4] != read_pointer[4]) & (write_pointer[3:0] == read_pointer[3:0]);

    // Drop a write while full even if the head leaves in the same cycle, which keeps run out of the entry enables
    wire write_accept = write_request & ~full;
    wire write_drop = write_request & full;
    wire read_accept = read_request & ~empty;

    // Advance the pointers
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            read_select <= 16'd1;
        end else begin
            if (write_accept) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (read_accept) begin
                read_pointer <= read_pointer + 5'd1;
                read_select <= {read_select[14:0], read_select[15]};
            end
        end
    end

    // Record a dropped beat until reset
    always @(posedge clk or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            stat_overflow <= 1'b0;
        end else if (write_drop) begin
            stat_overflow <= 1'b1;
        end
    end

    // Store each entry on its own gated clock
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : entry
            wire       entry_enable = write_accept & (write_pointer[3:0] == index);
            wire       entry_clk;
            reg [25:0] entry_data;

            pc_clock_gate u_gate (
                .clk(clk),
                .enable(entry_enable),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= write_entry;
            end

            assign entry_word[index] = entry_data;
        end
    endgenerate

    // Present the oldest entry.
    // A one-hot copy of the read pointer drives the head multiplexer, which keeps the pointer decode and its
    // fan-out out of the path into the stage-one butterfly.
    reg [25:0] head_word;
    integer position;

    always @(*) begin
        head_word = 26'd0;
        for (position = 0; position < 16; position = position + 1) begin
            head_word = head_word | ({26{read_select[position]}} & entry_word[position]);
        end
    end

    assign head_entry = head_word;

endmodule
