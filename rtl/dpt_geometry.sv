// Node geometry from the node number
//
// We recover the node's depth and its path of child numbers from the node
// number, then walk that path down from the root: a corner child moves one
// bound onto its midline, and the centre child flips the orientation and
// takes all three midlines as bounds. Bounds are in sixteenths (0 to 16).
module dpt_geometry (
    input  logic [6:0] node,
    output logic       upright,
    output logic [4:0] bound_u,
    output logic [4:0] bound_v,
    output logic [4:0] bound_w,
    output logic [1:0] depth
);

    logic [5:0] offset;
    logic [1:0] digit [3];
    logic [4:0] bound [3];
    logic [4:0] midline [3];
    logic [4:0] half;
    logic       up;

    // depth and offset within the depth
    always_comb begin
        if (node >= 7'd21) begin
            depth = 2'd3;
            offset = 6'(node - 7'd21);
        end else if (node >= 7'd5) begin
            depth = 2'd2;
            offset = 6'(node - 7'd5);
        end else if (node >= 7'd1) begin
            depth = 2'd1;
            offset = 6'(node - 7'd1);
        end else begin
            depth = 2'd0;
            offset = 6'd0;
        end
    end

    // path digits, root child first
    always_comb begin
        case (depth)
            2'd3: begin
                digit[0] = offset[5:4];
                digit[1] = offset[3:2];
                digit[2] = offset[1:0];
            end
            2'd2: begin
                digit[0] = offset[3:2];
                digit[1] = offset[1:0];
                digit[2] = 2'd0;
            end
            default: begin
                digit[0] = offset[1:0];
                digit[1] = 2'd0;
                digit[2] = 2'd0;
            end
        endcase
    end

    // walk from the root
    always_comb begin
        up = 1'b1;
        bound[0] = 5'd0;
        bound[1] = 5'd0;
        bound[2] = 5'd0;
        midline[0] = 5'd0;
        midline[1] = 5'd0;
        midline[2] = 5'd0;
        half = 5'd8;
        for (int level = 0; level < 3; level++) begin
            if (level < int'(depth)) begin
                for (int axis = 0; axis < 3; axis++) begin
                    midline[axis] = up ? bound[axis] + half : bound[axis] - half;
                end
                for (int axis = 0; axis < 3; axis++) begin
                    if (digit[level] == 2'd3 || digit[level] == 2'(axis)) begin
                        bound[axis] = midline[axis];
                    end
                end
                if (digit[level] == 2'd3) begin
                    up = !up;
                end
            end
            half = half >> 1;
        end
    end

    assign upright = up;
    assign bound_u = bound[0];
    assign bound_v = bound[1];
    assign bound_w = bound[2];

endmodule
