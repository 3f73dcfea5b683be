// ============================================================================
// gp_ring_node.sv : register-ring node, frame receive and answer
// ============================================================================

module gp_ring_node #(
    parameter logic [7:0] NODE_ADDRESS = 8'h50
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    output logic        request_valid,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [31:0] request_write_data,
    input  logic        response_valid,
    input  logic [7:0]  response_status,
    input  logic [31:0] response_read_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [7:0] COMMAND_WRITE  = 8'h01;
    localparam logic [7:0] COMMAND_READ   = 8'h02;
    localparam logic [7:0] STATUS_UNKNOWN = 8'hE1;
    localparam logic [2:0] LAST_BYTE      = 3'd6;

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------

    logic        stage_valid;
    logic [7:0]  stage_data;
    logic [2:0]  stage_index;
    logic        stage_taken;

    logic        waiting;
    logic        answering;
    logic [2:0]  answer_index;
    logic [7:0]  answer_status;
    logic [7:0]  answer_byte;

    logic        frame_write;
    logic        frame_read;
    logic [7:0]  frame_address;
    logic [31:0] frame_data;

    logic        accept;
    logic [2:0]  input_index;
    logic        take;
    logic        forward;
    logic        complete;

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    // Bytes are dropped while a taken frame executes or its answer goes out
    assign accept = ring_in_valid && !waiting && !answering;

    always_comb begin
        if (stage_valid && stage_index != LAST_BYTE) begin
            input_index = stage_index + 3'd1;
        end else begin
            input_index = 3'd0;
        end
    end

    // The node byte waits in the stage register while the command arrives
    assign take     = accept && input_index == 3'd1 && stage_data == NODE_ADDRESS && !ring_in_data[7];
    assign forward  = stage_valid && !stage_taken && !take;
    assign complete = accept && stage_taken && input_index == LAST_BYTE;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            stage_valid <= 1'b0;
            stage_data  <= 8'h00;
            stage_index <= 3'd0;
            stage_taken <= 1'b0;
        end else begin
            stage_valid <= accept;
            stage_data  <= ring_in_data;
            stage_index <= input_index;
            stage_taken <= take || (accept && stage_taken && input_index != 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Frame fields
    // ------------------------------------------------------------------------

    // No reset: the crossing samples these as a held bundle, and a ring reset
    // must not change them under a capture in the main domain
    always_ff @(posedge ring_clk) begin
        if (accept) begin
            case (input_index)
                3'd1: begin
                    frame_write <= ring_in_data == COMMAND_WRITE;
                    frame_read  <= ring_in_data == COMMAND_READ;
                end
                3'd2:    frame_address      <= ring_in_data;
                3'd3:    frame_data[7:0]    <= ring_in_data;
                3'd4:    frame_data[15:8]   <= ring_in_data;
                3'd5:    frame_data[23:16]  <= ring_in_data;
                3'd6:    frame_data[31:24]  <= ring_in_data;
                default: ;
            endcase
        end else if (waiting && response_valid && frame_read) begin
            frame_data <= response_read_data;
        end
    end

    assign request_write      = frame_write;
    assign request_address    = frame_address;
    assign request_write_data = frame_data;

    // ------------------------------------------------------------------------
    // Request and answer
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request_valid <= 1'b0;
            waiting       <= 1'b0;
            answering     <= 1'b0;
            answer_index  <= 3'd0;
            answer_status <= 8'h00;
        end else begin
            request_valid <= complete && (frame_write || frame_read);

            if (complete) begin
                waiting <= frame_write || frame_read;
            end else if (response_valid) begin
                waiting <= 1'b0;
            end

            if (complete && !frame_write && !frame_read) begin
                answering     <= 1'b1;
                answer_status <= STATUS_UNKNOWN;
            end else if (waiting && response_valid) begin
                answering     <= 1'b1;
                answer_status <= response_status;
            end else if (answer_index == LAST_BYTE) begin
                answering     <= 1'b0;
            end

            if (answering) begin
                answer_index <= answer_index == LAST_BYTE ? 3'd0 : answer_index + 3'd1;
            end
        end
    end

    always_comb begin
        case (answer_index)
            3'd0:    answer_byte = NODE_ADDRESS;
            3'd1:    answer_byte = answer_status;
            3'd2:    answer_byte = frame_address;
            3'd3:    answer_byte = frame_data[7:0];
            3'd4:    answer_byte = frame_data[15:8];
            3'd5:    answer_byte = frame_data[23:16];
            default: answer_byte = frame_data[31:24];
        endcase
    end

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else begin
            ring_out_valid <= answering || forward;
            if (answering) begin
                ring_out_data <= answer_byte;
            end else if (forward) begin
                ring_out_data <= stage_data;
            end else begin
                ring_out_data <= 8'h00;
            end
        end
    end

endmodule
