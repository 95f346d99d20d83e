// =============================================================================
// scan_cells.v    Functional models of the sequential cells used
// =============================================================================

// Yosys's Liberty reader does not model the clock gate's statetable, so all
// three sequential cells are written by hand from their ff and statetable
// groups. VT stands for the threshold suffix (L, R or SL) that the check
// substitutes.

// Scan flop: next inverted state is the inverse of the SE mux
module SDFHx1_ASAP7_75t_VT (CLK, D, SE, SI, QN);
  input CLK, D, SE, SI;
  output reg QN;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

// Clock gate: enable latched while CLK is low
module ICGx1_ASAP7_75t_VT (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// Flop with asynchronous set and reset; set wins when both are low
module DFFASRHQNx1_ASAP7_75t_VT (CLK, D, RESETN, SETN, QN);
  input CLK, D, RESETN, SETN;
  output reg QN;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule
