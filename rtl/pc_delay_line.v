// Delay-line banks and tap register

module pc_delay_line #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        run,
    input  wire        scan_en,
    input  wire        slot_start,
    input  wire [23:0] slot_sample,
    input  wire [7:0]  slot_count,
    input  wire [7:0]  slot_history,
    input  wire        slot_last,
    output wire        taps_valid,
    output wire [1:0]  taps_group,
    output wire [95:0] taps,
    output wire [7:0]  taps_count,
    output wire [7:0]  taps_history,
    output wire        taps_last,
    output wire        busy
);

    localparam BANKS = LANES;
    localparam SLOT = 16 / LANES;
    localparam SLOT_BITS = (LANES == 4) ? 2 : 3;
    localparam BANK_BITS = (LANES == 4) ? 2 : 1;
    localparam DEPTH_BITS = 8 - BANK_BITS;

    // Clock gates
    wire clk_control;
    wire clk_slot;
    wire clk_pins;
    wire read_valid;
    wire load_valid;
    wire [SLOT_BITS-1:0] load_set;

    pc_clock_gate u_gate_control (
        .clk(clk),
        .enable(run),
        .scan_en(scan_en),
        .gated_clk(clk_control)
    );

    pc_clock_gate u_gate_slot (
        .clk(clk),
        .enable(run & slot_start),
        .scan_en(scan_en),
        .gated_clk(clk_slot)
    );

    pc_clock_gate u_gate_pins (
        .clk(clk),
        .enable(run & read_valid),
        .scan_en(scan_en),
        .gated_clk(clk_pins)
    );

    // Count the cycles of the slot
    reg phase_active;
    reg [SLOT_BITS-1:0] phase_index;
    wire cycle_valid = slot_start | phase_active;
    wire [SLOT_BITS-1:0] cycle_index = slot_start ? {SLOT_BITS{1'b0}} : phase_index;
    wire last_cycle = cycle_index == SLOT - 1;

    always @(posedge clk_control or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            phase_active <= 1'b0;
            phase_index <= {SLOT_BITS{1'b0}};
        end else begin
            phase_active <= cycle_valid & ~last_cycle;
            phase_index <= cycle_index + 1'b1;
        end
    end

    // Hold the slot's sample and tags
    reg [23:0] held_sample;
    reg [7:0] held_count;
    reg [7:0] held_history;
    reg held_last;

    always @(posedge clk_slot) begin
        held_sample <= slot_sample;
    end

    always @(posedge clk_slot or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            held_count <= 8'd0;
            held_history <= 8'd0;
            held_last <= 1'b0;
        end else begin
            held_count <= slot_count;
            held_history <= slot_history;
            held_last <= slot_last;
        end
    end

    wire [7:0] current_count = slot_start ? slot_count : held_count;
    wire [7:0] current_history = slot_start ? slot_history : held_history;
    wire current_last = slot_start ? slot_last : held_last;

    // Write the sample one cycle after the slot starts
    reg write_valid;

    always @(posedge clk_control or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= slot_start;
        end
    end

    wire [BANK_BITS-1:0] write_bank = held_count[7:DEPTH_BITS];
    wire [7:0] write_address = {{BANK_BITS{1'b0}}, held_count[DEPTH_BITS-1:0]};
    wire [31:0] write_data = {8'd0, held_sample};

    // Fetch the next slot's taps, one set a cycle; every bank reads the same row
    wire [7:0] next_count = current_count + 8'd1;
    wire [7:0] fetch_position = next_count - {cycle_index, 4'd0};
    wire [7:0] read_address = {{BANK_BITS{1'b0}}, fetch_position[DEPTH_BITS-1:0]};
    wire [BANK_BITS-1:0] fetch_base = fetch_position[7:DEPTH_BITS];
    wire read_enable = cycle_valid & run;

    // Banks
    wire [32*BANKS-1:0] read_data;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            pc_sram_2p u_bank (
                .clk(clk),
                .scan_en(scan_en),
                .write_enable(write_valid & run & (write_bank == bank)),
                .write_address(write_address),
                .write_data(write_data),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data[32*bank+31:32*bank])
            );
        end
    endgenerate

    // Track each fetch to the tap register
    reg read_valid_r;
    reg [SLOT_BITS-1:0] read_set;
    reg [BANK_BITS-1:0] read_base;
    reg load_valid_r;
    reg [SLOT_BITS-1:0] load_set_r;
    reg [BANK_BITS-1:0] load_base;

    always @(posedge clk_control or negedge rst_n_sync) begin
        if (!rst_n_sync) begin
            read_valid_r <= 1'b0;
            read_set <= {SLOT_BITS{1'b0}};
            read_base <= {BANK_BITS{1'b0}};
            load_valid_r <= 1'b0;
            load_set_r <= {SLOT_BITS{1'b0}};
            load_base <= {BANK_BITS{1'b0}};
        end else begin
            read_valid_r <= cycle_valid;
            read_set <= cycle_index;
            read_base <= fetch_base;
            load_valid_r <= read_valid_r;
            load_set_r <= read_set;
            load_base <= read_base;
        end
    end

    assign read_valid = read_valid_r;
    assign load_valid = load_valid_r;
    assign load_set = load_set_r;

    // Capture read data at the pins
    reg [24*BANKS-1:0] pin_data;
    integer pin;

    always @(posedge clk_pins) begin
        for (pin = 0; pin < BANKS; pin = pin + 1) begin
            pin_data[24*pin+:24] <= read_data[32*pin+:24];
        end
    end

    // Load tap set + SLOT * q from the bank that holds it
    wire [24*16-1:0] tap_bits;

    genvar set;
    genvar position;
    generate
        for (set = 0; set < SLOT; set = set + 1) begin : g_set
            wire clk_set;

            pc_clock_gate u_gate_set (
                .clk(clk),
                .enable(run & load_valid & (load_set == set)),
                .scan_en(scan_en),
                .gated_clk(clk_set)
            );

            for (position = 0; position < BANKS; position = position + 1) begin : g_position
                if (set + SLOT * position == 0) begin : g_new
                    assign tap_bits[23:0] = 24'd0;
                end else begin : g_stored
                    wire [BANK_BITS-1:0] source = load_base - position;
                    reg [23:0] tap;

                    always @(posedge clk_set) begin
                        tap <= pin_data[24*source+:24];
                    end

                    assign tap_bits[24*(set+SLOT*position)+23:24*(set+SLOT*position)] = tap;
                end
            end
        end
    endgenerate

    // Select the group and mask taps older than the history
    wire [1:0] group = cycle_index[1:0];
    wire [3:0] depth = current_history[7:4];

    genvar slot_tap;
    generate
        for (slot_tap = 0; slot_tap < 4; slot_tap = slot_tap + 1) begin : g_use
            wire [3:0] index = 4 * slot_tap + group;
            wire [23:0] stored = tap_bits[24*index+:24];
            wire [23:0] chosen = (index == 4'd0) ? slot_sample : stored;
            wire keep = index <= depth;
            assign taps[24*slot_tap+23:24*slot_tap] = chosen & {24{keep}};
        end
    endgenerate

    assign taps_valid = cycle_valid & (cycle_index < 4);
    assign taps_group = group;
    assign taps_count = current_count;
    assign taps_history = current_history;
    assign taps_last = current_last;
    assign busy = phase_active | write_valid | read_valid_r | load_valid_r;

endmodule
