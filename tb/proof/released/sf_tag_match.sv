module sf_tag_match_released (
  input  logic [255:0] tag_word,
  input  logic [27:0]  tag,
  output logic [7:0]   hit,
  output logic [7:0]   parity_error
);

  for (genvar way = 0; way < 8; way++) begin : g_way
    logic [31:0] entry;
    logic        live;

    assign entry = tag_word[32*way +: 32];
    assign live = |entry[30:28];
    assign hit[way] = live && entry[27:0] == tag;
    assign parity_error[way] = live && ^entry;
  end

endmodule
