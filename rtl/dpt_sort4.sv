// Survivors of a step ranked by entry time
//
// Every pair of entries is compared at once. A child's rank is the number
// of survivors that come ahead of it (smaller entry, or equal entry and lower
// child number), and each rank position then picks the one survivor with
// that rank. Positions at and beyond the survivor count read as child 0.
module dpt_sort4 (
    input  logic [3:0][15:0] entry,
    input  logic [3:0][15:0] exit,
    input  logic [3:0]       dead,
    output logic [3:0]       survive,
    output logic [2:0]       count,
    output logic [3:0][1:0]  order
);

    logic [3:0][3:0] ahead;
    logic [3:0][1:0] rank;

    // survivors
    always_comb begin
        for (int child = 0; child < 4; child++) begin
            survive[child] = !dead[child] && (entry[child] <= exit[child]);
        end
    end

    assign count = {2'd0, survive[0]} + {2'd0, survive[1]} + {2'd0, survive[2]} + {2'd0, survive[3]};

    // pairwise order, ahead[i][j] when child i comes ahead of child j
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    ahead[i][j] = entry[i] <= entry[j];
                end else if (i > j) begin
                    ahead[i][j] = !ahead[j][i];
                end else begin
                    ahead[i][j] = 1'b0;
                end
            end
        end
    end

    // ranks among survivors
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rank[i] = 2'd0;
            for (int j = 0; j < 4; j++) begin
                rank[i] = rank[i] + {1'b0, survive[j] && ahead[j][i]};
            end
        end
    end

    // child at each rank
    always_comb begin
        for (int position = 0; position < 4; position++) begin
            order[position] = 2'd0;
            for (int child = 0; child < 4; child++) begin
                if (survive[child] && rank[child] == position[1:0]) begin
                    order[position] = order[position] | child[1:0];
                end
            end
        end
    end

endmodule
