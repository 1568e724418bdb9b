module bit_compactor (
  // decode half: the pivot mask gives one source offset for each packed bit
  input  logic [24:0] pivot_mask,
  output logic [67:0] offset,

  // compaction half, on offsets registered a stage earlier
  input  logic [24:0] line_index,
  input  logic [67:0] offset_registered,
  output logic [16:0] packed_index
);

  // pivots below each line bit, counted in groups of five to keep the sums shallow
  logic [2:0] group_count [5];
  logic [3:0] group_below [5];
  logic [2:0] local_below [25];
  logic [3:0] pivots_below [25];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      group_count[g] = 3'd0;
      for (int m = 0; m < 5; m++)
        group_count[g] = group_count[g] + 3'(pivot_mask[5*g+m]);
    end
  end

  always_comb begin
    group_below[0] = 4'd0;
    for (int g = 1; g < 5; g++) begin
      group_below[g] = 4'd0;
      for (int h = 0; h < g; h++)
        group_below[g] = group_below[g] + 4'(group_count[h]);
    end
  end

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      local_below[i] = 3'd0;
      for (int m = 5 * (i / 5); m < i; m++)
        local_below[i] = local_below[i] + 3'(pivot_mask[m]);
      pivots_below[i] = group_below[i/5] + 4'(local_below[i]);
    end
  end

  // packed bit j is line bit j + k, the kept bit with k pivots below it
  always_comb begin
    offset = '0;
    for (int j = 0; j < 17; j++) begin
      for (int k = 0; k < 9; k++) begin
        if (!pivot_mask[j+k] && pivots_below[j+k] == 4'(k))
          offset[4*j +: 4] = 4'(k);
      end
    end
  end

  always_comb begin
    packed_index = '0;
    for (int j = 0; j < 17; j++) begin
      for (int k = 0; k < 9; k++) begin
        if (offset_registered[4*j +: 4] == 4'(k))
          packed_index[j] = line_index[j+k];
      end
    end
  end

endmodule
