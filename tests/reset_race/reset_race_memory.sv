// Shared state of the reset race bench and the recorders bound to the memory macros
package reset_race_pkg;

  // trigger of the scenario's edge, seen in lane 0
  string armed = "";
  realtime triggers [$];

  // what every memory macro does at the edge, by instance path
  realtime edge_time = -1.0;
  string kinds [string];
  string at_edge [string];

  // response table writes from the edge on
  typedef struct {
    string path;
    realtime moment;
    string action;
  } table_write_t;
  table_write_t table_writes [$];

  // response table contents
  logic [31:0] overrides [int];
  string content_errors [$];
  event check_contents;

  // lane number from an instance path (lanes[N])
  function automatic int lane_of(string path);
    for (int index = 0; index + 6 <= path.len(); index++) begin
      if (path.substr(index, index + 5) == "lanes[") begin
        return path.substr(index + 6, path.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

  // the same instance in another lane
  function automatic string in_lane(string path, int lane);
    string from;
    from = $sformatf("lanes[%0d]", lane_of(path));
    for (int index = 0; index + from.len() <= path.len(); index++) begin
      if (path.substr(index, index + from.len() - 1) == from) begin
        return {path.substr(0, index - 1), $sformatf("lanes[%0d]", lane),
                path.substr(index + from.len(), path.len() - 1)};
      end
    end
    return path;
  endfunction

  // The table starts with a pattern that differs in every word, so that a
  // write at a wrong address or with mixed data changes a known value.
  function automatic logic [31:0] table_word(int word);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (word + 1);
    return overrides.exists(word) ? overrides[word] : value;
  endfunction

  // the macro's own path, from its recorder's
  function automatic string parent(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

  function automatic void enter(string kind, string path);
    kinds[path] = kind;
    at_edge[path] = "nothing";
  endfunction

  function automatic void record(string path, string action);
    if ($realtime > edge_time - 0.0005 && $realtime < edge_time + 0.0005) begin
      at_edge[path] = action;
    end
  endfunction

endpackage

// The response table's port as the macro takes it at the edge. Only what
// the macro acts on is kept: the address only when enabled, data and mask
// only when writing.
module reset_race_single_port (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM
);

  string path;

  initial begin
    path = reset_race_pkg::parent($sformatf("%m"));
    reset_race_pkg::enter("single port", path);
    for (int entry = 0; entry < 256; entry++) begin
      i_SRAM_1P_behavioral_bm_bist.memory[entry] = {reset_race_pkg::table_word(2 * entry + 1),
                                                    reset_race_pkg::table_word(2 * entry)};
    end
  end

  always @(posedge A_CLK) begin
    string action;
    if (A_MEN !== 1'b0) begin
      if (A_WEN !== 1'b0) begin
        action = $sformatf("write%s at 0x%h, mask 0x%h, data 0x%h", {A_MEN, A_WEN} === 2'b11 ? ""
                           : $sformatf(" (men %b wen %b)", A_MEN, A_WEN), A_ADDR, A_BM, A_DIN & A_BM);
        reset_race_pkg::record(path, action);
        if (reset_race_pkg::edge_time >= 0.0 && $realtime > reset_race_pkg::edge_time - 0.0005) begin
          reset_race_pkg::table_writes.push_back('{path, $realtime, action});
        end
      end else if (A_REN !== 1'b0) begin
        reset_race_pkg::record(path, $sformatf("read%s at 0x%h", {A_MEN, A_REN} === 2'b11 ? ""
                                               : $sformatf(" (men %b ren %b)", A_MEN, A_REN), A_ADDR));
      end
    end
  end

  always @(reset_race_pkg::check_contents) begin
    logic [63:0] want;
    for (int entry = 0; entry < 256; entry++) begin
      want = {reset_race_pkg::table_word(2 * entry + 1), reset_race_pkg::table_word(2 * entry)};
      if (i_SRAM_1P_behavioral_bm_bist.memory[entry] !== want) begin
        reset_race_pkg::content_errors.push_back($sformatf("%s entry %0d holds 0x%h, not 0x%h", path, entry,
                                                           i_SRAM_1P_behavioral_bm_bist.memory[entry], want));
      end
    end
  end

endmodule

// Both ports of a sample bank or skirt buffer
module reset_race_two_port (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic [31:0] A_BM,
  input logic        B_CLK,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [8:0]  B_ADDR,
  input logic [31:0] B_DIN,
  input logic [31:0] B_BM
);

  string path;

  initial begin
    path = reset_race_pkg::parent($sformatf("%m"));
    reset_race_pkg::enter("two port", {path, " port A"});
    reset_race_pkg::enter("two port", {path, " port B"});
  end

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0 && (A_WEN !== 1'b0 || A_REN !== 1'b0)) begin
      reset_race_pkg::record({path, " port A"}, $sformatf("men %b wen %b ren %b at 0x%h, data 0x%h", A_MEN, A_WEN,
                                                          A_REN, A_ADDR, A_WEN !== 1'b0 ? A_DIN & A_BM : 32'd0));
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN !== 1'b0 && (B_WEN !== 1'b0 || B_REN !== 1'b0)) begin
      reset_race_pkg::record({path, " port B"}, $sformatf("men %b wen %b ren %b at 0x%h, data 0x%h", B_MEN, B_WEN,
                                                          B_REN, B_ADDR, B_WEN !== 1'b0 ? B_DIN & B_BM : 32'd0));
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist reset_race_single_port u_race_recorder (.*);
bind RM_IHPSG13_2P_512x32_c2_bm_bist reset_race_two_port u_race_recorder (.*);
