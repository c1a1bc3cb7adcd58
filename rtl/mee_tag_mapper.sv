// Tag slot mapper

module mee_tag_mapper (
  input  logic [2:0]  tag_base,
  input  logic [30:0] addr,
  input  logic        key_valid,
  input  logic        integrity,
  output logic [30:0] tline,
  output logic [2:0]  slot,
  output logic        refused,
  output logic        checked
);

  // Place the slot in its tag line
  assign tline = {tag_base, addr[30:3]};
  assign slot = addr[2:0];

  // Refuse invalid keys and lines inside the tag region
  assign refused = !key_valid | (addr[30:28] == tag_base);
  assign checked = !refused & integrity;

endmodule
