// Candidate list of one block: zero, the fitted weight and its two neighbours in index order for Cb,
// then the same for Cr, with repeats and missing neighbours dropped and the rest packed to the front.
module ccp_sequencer_candidates (
  input  logic [3:0]      w_cb,
  input  logic [3:0]      w_cr,
  input  logic            neighbours_off,
  output logic [7:0]      cand_comp,
  output logic [7:0][3:0] cand_widx,
  output logic [3:0]      cand_count
);

  localparam logic [3:0] ZERO = 4'd4;

  logic [1:0][3:0][3:0] comp_list;
  logic [1:0][2:0]      comp_count;
  logic [1:0][3:0]      fitted;
  logic [1:0]           take_fitted;
  logic [1:0]           take_lower;
  logic [1:0]           take_upper;
  logic [7:0][1:0]      cr_index;

  assign fitted[0] = w_cb;
  assign fitted[1] = w_cr;

  // per component: [zero, fitted, fitted - 1, fitted + 1]
  always_comb begin
    for (int comp = 0; comp < 2; comp++) begin
      take_fitted[comp] = fitted[comp] != ZERO;
      take_lower[comp] = !neighbours_off && fitted[comp] != 4'd0 && fitted[comp] != 4'd5;
      take_upper[comp] = !neighbours_off && fitted[comp] != 4'd8 && fitted[comp] != 4'd3;

      comp_list[comp][0] = ZERO;
      comp_list[comp][1] = take_fitted[comp] ? fitted[comp] : fitted[comp] - 4'd1;
      comp_list[comp][2] = take_fitted[comp] && take_lower[comp] ? fitted[comp] - 4'd1 : fitted[comp] + 4'd1;
      comp_list[comp][3] = fitted[comp] + 4'd1;
      comp_count[comp] = 3'd1 + {2'd0, take_fitted[comp]} + {2'd0, take_lower[comp]} + {2'd0, take_upper[comp]};
    end
  end

  // Cr entries follow the Cb entries
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      cr_index[index] = 2'(3'(index) - comp_count[0]);
      if (index < int'(comp_count[0])) begin
        cand_comp[index] = 1'b0;
        cand_widx[index] = comp_list[0][index[1:0]];
      end else begin
        cand_comp[index] = 1'b1;
        cand_widx[index] = comp_list[1][cr_index[index]];
      end
    end
    cand_count = {1'b0, comp_count[0]} + {1'b0, comp_count[1]};
  end

endmodule
