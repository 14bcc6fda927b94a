// Fragment merge of one pixel

module crop_merge_pixel (
  input  logic [127:0] colors,
  input  logic [10:0] field,
  output logic [127:0] merged_colors,
  output logic [10:0] merged_field
);

  logic [31:0] color [4];
  logic [1:0] index [4];
  logic [2:0] count;
  logic [3:0] survivor;
  logic [1:0] rank [4];
  logic [1:0] target [4];
  logic equal [4][4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      color[j] = colors[32*j +: 32];
      index[j] = field[2*j +: 2];
    end
    count = field[10:8];

    // compare every pair below the count
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        equal[i][j] = i < j && color[i] == color[j];
      end
    end

    // keep the lowest fragment of each color
    for (int j = 0; j < 4; j++) begin
      survivor[j] = 3'(j) < count;
      for (int i = 0; i < 4; i++) begin
        if (equal[i][j]) begin
          survivor[j] = 1'b0;
        end
      end
    end

    // renumber the survivors densely
    rank[0] = '0;
    for (int j = 1; j < 4; j++) begin
      rank[j] = rank[j-1] + {1'b0, survivor[j-1]};
    end

    // point each fragment at the lowest fragment of its color
    for (int j = 0; j < 4; j++) begin
      target[j] = rank[j];
      for (int i = 3; i >= 0; i--) begin
        if (equal[i][j]) begin
          target[j] = rank[i];
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      merged_field[2*s +: 2] = target[index[s]];
    end
    merged_field[10:8] = 3'(rank[3]) + {2'b00, survivor[3]};

    // move the surviving colors down and clear the rest
    merged_colors = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (survivor[j] && rank[j] == 2'(k)) begin
          merged_colors[32*k +: 32] = merged_colors[32*k +: 32] | color[j];
        end
      end
    end
  end

endmodule
