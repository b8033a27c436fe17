// BIST read data of one macro group, selected and registered next to the group.
// A register whose group is not selected holds zero, so the three buses can be ORed.
module ccm_bist_bus #(
  parameter int WORDS = 3,
  parameter logic [3*WORDS-1:0] CODES = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             sel,
  input  logic [WORDS-1:0][63:0] words,
  output logic [63:0]            rdata
);

  logic [63:0] picked;

  always_comb begin
    picked = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (sel == CODES[3*i +: 3])
        picked = words[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= picked;
  end

endmodule
