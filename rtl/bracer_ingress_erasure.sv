module bracer_ingress_erasure (
  input  logic        lockstep,
  input  logic [7:0]  mark_valid,
  input  logic [31:0] mark_dev,
  input  logic [2:0]  table_index,
  input  logic        suspect_valid,
  input  logic [4:0]  suspect_pos,
  output logic [1:0]  era_valid,
  output logic [9:0]  era_pos
);

  // marks of the unit's tables, a device above 9 is no mark
  logic [2:0] table_a;
  logic [2:0] table_b;
  logic [3:0] dev_a;
  logic [3:0] dev_b;
  logic       mark_a;
  logic       mark_b;
  logic [4:0] pos_a;
  logic [4:0] pos_b;

  assign table_a = lockstep ? {1'b0, table_index[1:0]} : table_index;
  assign table_b = {1'b1, table_index[1:0]};
  assign dev_a = mark_dev[4*table_a +: 4];
  assign dev_b = mark_dev[4*table_b +: 4];
  assign mark_a = mark_valid[table_a] && dev_a <= 4'd9;
  assign mark_b = lockstep && mark_valid[table_b] && dev_b <= 4'd9;
  assign pos_a = {1'b0, dev_a};
  assign pos_b = 5'd10 + {1'b0, dev_b};

  // pack marks, then the suspect, into the two slots
  always_comb begin
    era_valid = 2'b00;
    era_pos = {suspect_pos, suspect_pos};
    if (mark_a) begin
      era_valid = {mark_b | suspect_valid, 1'b1};
      era_pos[4:0] = pos_a;
      if (mark_b) begin
        era_pos[9:5] = pos_b;
      end
    end else if (mark_b) begin
      era_valid = {suspect_valid, 1'b1};
      era_pos[4:0] = pos_b;
    end else begin
      era_valid = {1'b0, suspect_valid};
    end
  end

endmodule
