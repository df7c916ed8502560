module rrf_peak_list (
  input  logic           clk,

  input  logic           clear,
  input  logic           insert,
  input  logic [31:0]    insert_word,
  input  logic [7:0]     insert_address,
  input  logic           insert_x_odd,
  input  logic           pop,

  output logic [7:0]     head_count,
  output logic [7:0]     head_address,
  output logic           head_x_odd,
  output logic [1:0]     head_bin
);

  typedef struct packed {
    logic [7:0] count;
    logic [7:0] address;
    logic       x_odd;
    logic [1:0] bin;
  } peak_t;

  peak_t [3:0]      kept;
  peak_t [3:0]      offered;
  peak_t [3:0]      merged;
  logic [3:0][3:0]  offered_beats_kept;
  logic [3:0][3:0]  offered_beaten;
  logic [3:0][2:0]  kept_rank;
  logic [3:0][2:0]  offered_rank;

  // the four bins of one bank word, in index order
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      offered[j].count = insert_word[8*j +: 8];
      offered[j].address = insert_address;
      offered[j].x_odd = insert_x_odd;
      offered[j].bin = j[1:0];
    end
  end

  // words arrive in index order, so a kept peak wins every tie against an
  // offered one, and an offered bin wins ties against the later bins
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        offered_beats_kept[i][j] = offered[j].count > kept[i].count;
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (k < j) begin
          offered_beaten[j][k] = offered[k].count >= offered[j].count;
        end else begin
          offered_beaten[j][k] = offered[k].count > offered[j].count;
        end
      end
    end
  end

  // rank = number of entries that beat this one
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept_rank[i] = 3'(i);
      for (int j = 0; j < 4; j++) begin
        kept_rank[i] = kept_rank[i] + {2'b00, offered_beats_kept[i][j]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      offered_rank[j] = '0;
      for (int i = 0; i < 4; i++) begin
        offered_rank[j] = offered_rank[j] + {2'b00, !offered_beats_kept[i][j]};
      end
      for (int k = 0; k < 4; k++) begin
        if (k != j) begin
          offered_rank[j] = offered_rank[j] + {2'b00, offered_beaten[j][k]};
        end
      end
    end
  end

  // best four by rank
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      merged[p] = '0;
      for (int i = 0; i < 4; i++) begin
        if (kept_rank[i] == 3'(p)) begin
          merged[p] = merged[p] | kept[i];
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (offered_rank[j] == 3'(p)) begin
          merged[p] = merged[p] | offered[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int p = 0; p < 4; p++) begin
        kept[p].count <= '0;
      end
    end else if (insert) begin
      kept <= merged;
    end else if (pop) begin
      kept[2:0] <= kept[3:1];
      kept[3].count <= '0;
    end
  end

  assign head_count = kept[0].count;
  assign head_address = kept[0].address;
  assign head_x_odd = kept[0].x_odd;
  assign head_bin = kept[0].bin;

endmodule
