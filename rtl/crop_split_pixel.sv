// Fragment split of one pixel

module crop_split_pixel (
  input  logic [15:0] field,
  input  logic [3:0] coverage,
  output logic [3:0] touched,
  output logic [7:0] slot,
  output logic [2:0] blends,
  output logic [10:0] split_field
);

  logic [1:0] index [4];
  logic [2:0] count;
  logic [3:0] member [4];
  logic [3:0] split;
  logic [2:0] free;

  always_comb begin
    // unpack the pointer field
    for (int s = 0; s < 4; s++) begin
      index[s] = field[2*s +: 2];
    end
    count = field[10:8];

    // classify each fragment against the coverage
    for (int f = 0; f < 4; f++) begin
      for (int s = 0; s < 4; s++) begin
        member[f][s] = index[s] == 2'(f);
      end
      touched[f] = |(member[f] & coverage);
      split[f] = touched[f] & |(member[f] & ~coverage);
    end

    // hand out new indices to split fragments in fragment order
    free = count;
    for (int f = 0; f < 4; f++) begin
      slot[2*f +: 2] = 2'(f);
      if (split[f]) begin
        slot[2*f +: 2] = free[1:0];
        free = free + 3'd1;
      end
    end

    // move covered samples to their destination slot
    for (int s = 0; s < 4; s++) begin
      split_field[2*s +: 2] = coverage[s] ? slot[2*index[s] +: 2] : index[s];
    end
    split_field[10:8] = free;

    // count blends
    blends = '0;
    for (int f = 0; f < 4; f++) begin
      blends = blends + {2'b00, touched[f]};
    end
  end

endmodule
