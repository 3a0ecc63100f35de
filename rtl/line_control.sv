// =============================================================================
// line_control.sv    Stream acceptance, line and pixel counters
// =============================================================================

module line_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] frame_lines,

    input  logic        rear_valid,
    input  logic        rear_sof,
    input  logic        rear_sol,
    input  logic        front_valid,
    input  logic        front_sof,
    input  logic        front_sol,

    output logic        rear_accept,
    output logic        rear_frame_start,
    output logic        rear_line_start,
    output logic        rear_line_end,
    output logic [11:0] rear_line,
    output logic [9:0]  rear_pixel,
    output logic        rear_in_frame,
    output logic [11:0] rear_line_current,
    output logic        rear_frame_ended,

    output logic        front_accept,
    output logic        front_frame_start,
    output logic        front_line_start,
    output logic        front_line_end,
    output logic [11:0] front_line,
    output logic [9:0]  front_pixel,
    output logic        front_in_frame,
    output logic [11:0] front_line_current,
    output logic        front_frame_ended,

    output logic        event_rear_format,
    output logic        event_front_format
);

    localparam logic [9:0] REAR_LAST_PIXEL  = 10'd975;
    localparam logic [9:0] FRONT_LAST_PIXEL = 10'd959;

    // =========================================================================
    // Rear stream
    // =========================================================================

    logic        rear_line_open;
    logic        rear_frame_full;
    logic        rear_pixel_last;
    logic [9:0]  rear_pixel_next;
    logic [11:0] rear_line_next;
    logic        rear_marker;
    logic        rear_new_line;
    logic        rear_continue;
    logic        rear_error;

    // Acceptance and position of the pixel in the input register
    assign rear_marker      = rear_sof | rear_sol;
    assign rear_frame_start = rear_valid & rear_sof;
    assign rear_new_line    = rear_valid & rear_sol & ~rear_sof & rear_in_frame & ~rear_frame_full;
    assign rear_line_start  = rear_frame_start | rear_new_line;
    assign rear_continue    = rear_valid & ~rear_marker & rear_line_open;
    assign rear_accept      = rear_line_start | rear_continue;
    assign rear_line_end    = rear_continue & rear_pixel_last;
    assign rear_pixel       = rear_marker ? 10'd0 : rear_pixel_next;
    assign rear_line        = rear_sof ? 12'd0 : (rear_sol ? rear_line_next : rear_line_current);

    // Long line, short line, extra line, short frame
    assign rear_error = rear_in_frame & rear_valid
                      & ((~rear_marker & ~rear_line_open)
                       | (rear_marker & rear_line_open)
                       | (rear_sol & ~rear_sof & rear_frame_full)
                       | (rear_sof & ~rear_frame_full));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_in_frame     <= 1'b0;
            rear_line_open    <= 1'b0;
            rear_frame_full   <= 1'b0;
            rear_pixel_last   <= 1'b0;
            rear_pixel_next   <= '0;
            rear_line_current <= '0;
            rear_line_next    <= '0;
            event_rear_format <= 1'b0;
        end else begin
            event_rear_format <= rear_error;

            if (rear_frame_start) begin
                rear_in_frame <= 1'b1;
            end

            if (rear_valid & rear_marker) begin
                rear_line_open <= rear_line_start;
            end else if (rear_line_end) begin
                rear_line_open <= 1'b0;
            end

            if (rear_accept) begin
                rear_pixel_next <= rear_pixel + 10'd1;
                rear_pixel_last <= (rear_pixel == REAR_LAST_PIXEL - 10'd1);
            end

            if (rear_line_start) begin
                rear_line_current <= rear_line;
                rear_line_next    <= rear_line + 12'd1;
            end

            // The working frame_lines changes in the sof cycle, so the new
            // frame's first line is taken as never being its last
            if (rear_frame_start) begin
                rear_frame_full <= 1'b0;
            end else if (rear_new_line) begin
                rear_frame_full <= (rear_line_next == frame_lines - 12'd1);
            end
        end
    end

    // =========================================================================
    // Front stream
    // =========================================================================

    logic        front_line_open;
    logic        front_frame_full;
    logic        front_pixel_last;
    logic [9:0]  front_pixel_next;
    logic [11:0] front_line_next;
    logic        front_marker;
    logic        front_new_line;
    logic        front_continue;
    logic        front_error;

    // Front frames are taken only once a rear frame start has been accepted
    assign front_marker      = front_sof | front_sol;
    assign front_frame_start = front_valid & front_sof & rear_in_frame;
    assign front_new_line    = front_valid & front_sol & ~front_sof & front_in_frame & ~front_frame_full;
    assign front_line_start  = front_frame_start | front_new_line;
    assign front_continue    = front_valid & ~front_marker & front_line_open;
    assign front_accept      = front_line_start | front_continue;
    assign front_line_end    = front_continue & front_pixel_last;
    assign front_pixel       = front_marker ? 10'd0 : front_pixel_next;
    assign front_line        = front_sof ? 12'd0 : (front_sol ? front_line_next : front_line_current);

    // Long line, short line, extra line, short frame
    assign front_error = front_in_frame & front_valid
                       & ((~front_marker & ~front_line_open)
                        | (front_marker & front_line_open)
                        | (front_sol & ~front_sof & front_frame_full)
                        | (front_sof & ~front_frame_full));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_in_frame     <= 1'b0;
            front_line_open    <= 1'b0;
            front_frame_full   <= 1'b0;
            front_pixel_last   <= 1'b0;
            front_pixel_next   <= '0;
            front_line_current <= '0;
            front_line_next    <= '0;
            event_front_format <= 1'b0;
        end else begin
            event_front_format <= front_error;

            if (front_frame_start) begin
                front_in_frame <= 1'b1;
            end

            if (front_valid & front_marker) begin
                front_line_open <= front_line_start;
            end else if (front_line_end) begin
                front_line_open <= 1'b0;
            end

            if (front_accept) begin
                front_pixel_next <= front_pixel + 10'd1;
                front_pixel_last <= (front_pixel == FRONT_LAST_PIXEL - 10'd1);
            end

            if (front_line_start) begin
                front_line_current <= front_line;
                front_line_next    <= front_line + 12'd1;
            end

            if (front_frame_start) begin
                front_frame_full <= 1'b0;
            end else if (front_new_line) begin
                front_frame_full <= (front_line_next == frame_lines - 12'd1);
            end
        end
    end

    // =========================================================================
    // Frame ends shown by the other stream
    // =========================================================================

    // A frame that stops early gives no end of its own. The rear frame has
    // ended once the front starts one of its frame's last 16 lines, and the
    // front frame once a rear frame start is accepted (source timing).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rear_frame_ended  <= 1'b0;
            front_frame_ended <= 1'b0;
        end else begin
            if (rear_line_start) begin
                rear_frame_ended <= 1'b0;
            end else if (front_line_start && front_line >= frame_lines - 12'd16) begin
                rear_frame_ended <= 1'b1;
            end
            if (front_line_start) begin
                front_frame_ended <= 1'b0;
            end else if (rear_frame_start) begin
                front_frame_ended <= 1'b1;
            end
        end
    end

endmodule
