// AXI4-Lite slave and register file

module axi_slave (
    input  wire        aclk,
    input  wire        axi_reset_n,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         cfg_enable,
    output reg  [15:0] cfg_offset_i,
    output reg  [15:0] cfg_offset_q,
    output reg  [15:0] cfg_gain_i,
    output reg  [15:0] cfg_gain_q,
    output reg  [7:0]  cfg_loop,
    output reg  [31:0] cfg_init_inc,
    output reg  [31:0] cfg_step,
    output reg  [11:0] cfg_frame_limit,

    input  wire [4:0]  status_events,
    input  wire        sweep_busy,
    input  wire        core_in_reset,

    output reg         core_request,
    output reg         core_write,
    output reg  [9:0]  core_address,
    output reg  [31:0] core_write_data,
    output reg  [3:0]  core_write_strobe,
    input  wire        core_acknowledge,
    input  wire        core_error,
    input  wire [31:0] core_read_data,

    output wire        clock_enable
);

    localparam [9:0] ADDRESS_CTRL        = 10'h000;
    localparam [9:0] ADDRESS_STATUS      = 10'h001;
    localparam [9:0] ADDRESS_OFFSET_I    = 10'h002;
    localparam [9:0] ADDRESS_OFFSET_Q    = 10'h003;
    localparam [9:0] ADDRESS_GAIN_I      = 10'h004;
    localparam [9:0] ADDRESS_GAIN_Q      = 10'h005;
    localparam [9:0] ADDRESS_LOOP        = 10'h006;
    localparam [9:0] ADDRESS_INIT_INC    = 10'h007;
    localparam [9:0] ADDRESS_STEP        = 10'h008;
    localparam [9:0] ADDRESS_FRAME_LIMIT = 10'h009;
    localparam [9:0] ADDRESS_STROBES     = 10'h010;
    localparam [9:0] ADDRESS_FRAMES      = 10'h011;
    localparam [9:0] ADDRESS_DROPS       = 10'h012;

    reg         write_ready;
    reg         write_slverr;
    reg         read_slverr;
    reg         aw_seen;
    reg         w_seen;
    reg         ar_seen;
    reg  [9:0]  write_address;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg  [9:0]  read_address;

    reg         write_core_pending;
    reg         read_core_pending;
    reg         write_older;
    reg  [4:0]  status_flags;

    wire        write_open;
    wire        read_open;
    wire        write_take;
    wire        read_take;
    wire        write_needs_core;
    wire        read_needs_core;
    wire        write_to_core;
    wire        read_to_core;
    wire        port_free;
    wire        port_start;
    wire        port_pick_read;
    wire        port_reject;
    wire        port_finish;
    wire        port_abort;
    wire        port_done_read;
    wire        port_done_write;
    wire        port_error;
    wire [31:0] byte_mask;
    wire [4:0]  status_clear;
    reg  [31:0] register_value;

    wire        write_response_load;
    wire        write_response_next;
    wire        write_response_error;
    wire        read_response_load;
    wire        read_response_next;
    wire        read_response_error;
    wire [31:0] read_response_data;

    // Capture the channel inputs
    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            aw_seen <= 1'b0;
            w_seen <= 1'b0;
            ar_seen <= 1'b0;
        end else begin
            aw_seen <= s_axi_awvalid;
            w_seen <= s_axi_wvalid;
            ar_seen <= s_axi_arvalid;
        end
    end

    assign write_open = !write_ready && !write_core_pending && !s_axi_bvalid;
    assign read_open = !s_axi_arready && !read_core_pending && !s_axi_rvalid;

    // The payload registers follow the pins while a channel is open, because the master holds them stable until the handshake
    always @(posedge aclk) begin
        if (write_open) begin
            write_address <= s_axi_awaddr[11:2];
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    always @(posedge aclk) begin
        if (read_open) begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    // Raise the ready outputs for one cycle
    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            write_ready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            write_ready <= write_open && aw_seen && w_seen;
            s_axi_arready <= read_open && ar_seen;
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;

    // Both channels take their transfer at the edge that ends the ready cycle, so a read of the same register sees the old value
    assign write_take = write_ready;
    assign read_take = s_axi_arready;

    assign write_needs_core = write_address[9];
    assign read_needs_core = read_address[9] || read_address == ADDRESS_STROBES || read_address == ADDRESS_FRAMES || read_address == ADDRESS_DROPS;
    assign write_to_core = write_take && write_needs_core && !core_in_reset;
    assign read_to_core = read_take && read_needs_core && !core_in_reset;

    // Expand the byte strobes
    assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    // Configuration registers
    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            cfg_enable <= 1'b0;
            cfg_offset_i <= 16'h0000;
            cfg_offset_q <= 16'h0000;
            cfg_gain_i <= 16'h4000;
            cfg_gain_q <= 16'h4000;
            cfg_loop <= 8'h62;
            cfg_init_inc <= 32'h0000_0000;
            cfg_step <= 32'h0000_0000;
            cfg_frame_limit <= 12'h000;
        end else if (write_take) begin
            case (write_address)
                ADDRESS_CTRL: begin
                    if (write_strobe[0]) begin
                        cfg_enable <= write_data[0];
                    end
                end
                ADDRESS_OFFSET_I: begin
                    cfg_offset_i <= (cfg_offset_i & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
                end
                ADDRESS_OFFSET_Q: begin
                    cfg_offset_q <= (cfg_offset_q & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
                end
                ADDRESS_GAIN_I: begin
                    cfg_gain_i <= (cfg_gain_i & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
                end
                ADDRESS_GAIN_Q: begin
                    cfg_gain_q <= (cfg_gain_q & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
                end
                ADDRESS_LOOP: begin
                    if (write_strobe[0]) begin
                        cfg_loop[3:0] <= write_data[3:0];
                    end
                    if (write_strobe[1]) begin
                        cfg_loop[7:4] <= write_data[11:8];
                    end
                end
                ADDRESS_INIT_INC: begin
                    cfg_init_inc <= (cfg_init_inc & ~byte_mask) | (write_data & byte_mask);
                end
                ADDRESS_STEP: begin
                    cfg_step <= (cfg_step & ~byte_mask) | (write_data & byte_mask);
                end
                ADDRESS_FRAME_LIMIT: begin
                    cfg_frame_limit <= (cfg_frame_limit & ~byte_mask[11:0]) | (write_data[11:0] & byte_mask[11:0]);
                end
                default: begin
                end
            endcase
        end
    end

    // Set sticky flags from core events, and let a set win over a clear in the same cycle
    assign status_clear = (write_take && write_address == ADDRESS_STATUS && write_strobe[0]) ? write_data[4:0] : 5'b00000;

    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            status_flags <= 5'b00000;
        end else begin
            status_flags <= (status_flags & ~status_clear) | status_events;
        end
    end

    // Read the register file
    always @(*) begin
        case (read_address)
            ADDRESS_CTRL:        register_value = {31'd0, cfg_enable};
            ADDRESS_STATUS:      register_value = {22'd0, core_in_reset, sweep_busy, 3'd0, status_flags};
            ADDRESS_OFFSET_I:    register_value = {16'd0, cfg_offset_i};
            ADDRESS_OFFSET_Q:    register_value = {16'd0, cfg_offset_q};
            ADDRESS_GAIN_I:      register_value = {16'd0, cfg_gain_i};
            ADDRESS_GAIN_Q:      register_value = {16'd0, cfg_gain_q};
            ADDRESS_LOOP:        register_value = {20'd0, cfg_loop[7:4], 4'd0, cfg_loop[3:0]};
            ADDRESS_INIT_INC:    register_value = cfg_init_inc;
            ADDRESS_STEP:        register_value = cfg_step;
            ADDRESS_FRAME_LIMIT: register_value = {20'd0, cfg_frame_limit};
            default:             register_value = 32'd0;
        endcase
    end

    // Queue accesses that need the core
    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            write_core_pending <= 1'b0;
            read_core_pending <= 1'b0;
            write_older <= 1'b0;
        end else begin
            if (write_to_core) begin
                write_core_pending <= 1'b1;
            end else if (port_done_write) begin
                write_core_pending <= 1'b0;
            end
            if (read_to_core) begin
                read_core_pending <= 1'b1;
            end else if (port_done_read) begin
                read_core_pending <= 1'b0;
            end
            if (write_to_core) begin
                write_older <= !read_core_pending && !read_to_core;
            end
        end
    end

    // Core port, a four-phase handshake with the sequencer
    assign port_free = !core_request && !core_acknowledge;
    assign port_pick_read = read_core_pending && !(write_core_pending && write_older);
    assign port_start = port_free && (read_core_pending || write_core_pending) && !core_in_reset;
    assign port_reject = port_free && (read_core_pending || write_core_pending) && core_in_reset;
    assign port_finish = core_request && core_acknowledge;
    assign port_abort = core_request && !core_acknowledge && core_in_reset;

    assign port_error = port_abort || port_reject || (port_finish && core_error);
    assign port_done_read = ((port_finish || port_abort) && !core_write) || (port_reject && port_pick_read);
    assign port_done_write = ((port_finish || port_abort) && core_write) || (port_reject && !port_pick_read);

    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            core_request <= 1'b0;
        end else if (port_start) begin
            core_request <= 1'b1;
        end else if (port_finish || port_abort) begin
            core_request <= 1'b0;
        end
    end

    always @(posedge aclk) begin
        if (port_start) begin
            core_write <= !port_pick_read;
            core_address <= port_pick_read ? read_address : write_address;
            core_write_data <= write_data;
            core_write_strobe <= write_strobe;
        end
    end

    // Responses are OKAY (00) or SLVERR (10)
    assign s_axi_bresp = {write_slverr, 1'b0};
    assign s_axi_rresp = {read_slverr, 1'b0};

    // Write response, loaded straight from s_axi_bready
    assign write_response_load = !s_axi_bvalid || s_axi_bready;
    assign write_response_next = (write_take && !write_to_core) || port_done_write;
    assign write_response_error = write_take ? write_needs_core : port_error;

    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_response_load) begin
            s_axi_bvalid <= write_response_next;
        end
    end

    always @(posedge aclk) begin
        if (write_response_load && write_response_next) begin
            write_slverr <= write_response_error;
        end
    end

    // Read response, loaded straight from s_axi_rready
    assign read_response_load = !s_axi_rvalid || s_axi_rready;
    assign read_response_next = (read_take && !read_to_core) || port_done_read;
    assign read_response_error = read_take ? read_needs_core : port_error;
    assign read_response_data = (read_take && !read_needs_core) ? register_value : (port_finish && !core_error) ? core_read_data : 32'd0;

    always @(posedge aclk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_response_load) begin
            s_axi_rvalid <= read_response_next;
        end
    end

    always @(posedge aclk) begin
        if (read_response_load && read_response_next) begin
            read_slverr <= read_response_error;
            s_axi_rdata <= read_response_data;
        end
    end

    // Take the gate enable from the pins, so that the first edge of an access is clocked. Keep it open in reset, so that
    // simulation also clears the registers.
    assign clock_enable = !axi_reset_n || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || aw_seen || w_seen || ar_seen ||
                          write_ready || s_axi_arready || s_axi_bvalid || s_axi_rvalid ||
                          write_core_pending || read_core_pending || core_request || core_acknowledge ||
                          (status_events != 5'b00000);

endmodule
