// Sixteen-entry move-to-front color cache of a decode lane.
module color_cache (
  input  logic        clk,
  input  logic        rst_n,

  // dictionary load, two colors a word
  input  logic        load,
  input  logic [2:0]  load_pair,
  input  logic [31:0] load_data,

  // move to front
  input  logic        update,
  input  logic        update_hit,       // entry update_index moves, no compare
  input  logic [3:0]  update_index,
  input  logic [15:0] update_color,     // on a hit, the color looked up at update_index

  // lookup for a hit symbol
  input  logic [3:0]  lookup_index,
  output logic [15:0] lookup_color
);

  logic [15:0] entry [16];
  logic [15:0] match;
  logic [15:0] shift;

  assign lookup_color = entry[lookup_index];

  // MATCH VECTOR
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (update_hit) begin
        match[i] = (update_index == 4'(i));
      end else begin
        match[i] = (entry[i] == update_color);
      end
    end
  end

  // An entry moves down when no entry above it matched. The first match is the last entry to move.
  always_comb begin
    logic above;
    above = 1'b0;
    for (int i = 0; i < 16; i++) begin
      shift[i] = ~above;
      above = above | match[i];
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        entry[i] <= '0;
      end
    end else if (load) begin
      entry[2 * load_pair] <= load_data[15:0];
      entry[2 * load_pair + 1] <= load_data[31:16];
    end else if (update) begin
      entry[0] <= update_color;
      for (int i = 1; i < 16; i++) begin
        if (shift[i]) begin
          entry[i] <= entry[i-1];
        end
      end
    end
  end

endmodule
