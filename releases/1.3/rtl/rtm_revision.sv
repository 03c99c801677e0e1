module rtm_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and its wire leaves from one of them. A metal
  // revision moves the wire to the other cell, so the value changes without a new base layer.
  logic [7:0] high;
  logic [7:0] low;

  TIEHIx1_ASAP7_75t_R u_high_0 (.H(high[0]));
  TIELOx1_ASAP7_75t_R u_low_0  (.L(low[0]));
  TIEHIx1_ASAP7_75t_R u_high_1 (.H(high[1]));
  TIELOx1_ASAP7_75t_R u_low_1  (.L(low[1]));
  TIEHIx1_ASAP7_75t_R u_high_2 (.H(high[2]));
  TIELOx1_ASAP7_75t_R u_low_2  (.L(low[2]));
  TIEHIx1_ASAP7_75t_R u_high_3 (.H(high[3]));
  TIELOx1_ASAP7_75t_R u_low_3  (.L(low[3]));
  TIEHIx1_ASAP7_75t_R u_high_4 (.H(high[4]));
  TIELOx1_ASAP7_75t_R u_low_4  (.L(low[4]));
  TIEHIx1_ASAP7_75t_R u_high_5 (.H(high[5]));
  TIELOx1_ASAP7_75t_R u_low_5  (.L(low[5]));
  TIEHIx1_ASAP7_75t_R u_high_6 (.H(high[6]));
  TIELOx1_ASAP7_75t_R u_low_6  (.L(low[6]));
  TIEHIx1_ASAP7_75t_R u_high_7 (.H(high[7]));
  TIELOx1_ASAP7_75t_R u_low_7  (.L(low[7]));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      assign revision[bit_index] = high[bit_index];
    end else begin : g_low
      assign revision[bit_index] = low[bit_index];
    end
  end

endmodule
