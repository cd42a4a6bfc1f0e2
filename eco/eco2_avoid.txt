# ----------------------------------------------------------------------------
# eco2_avoid.txt  Spares that the ECO leaves out
# ----------------------------------------------------------------------------
# Block and spare a line. The router reached no pin of these beside the
# held clock wiring, and left a short on them (run r38).
douala_peq_2lane  spare_114_a21oi_0
douala_peq_2lane  spare_112_a21oi_0
douala_peq_2lane  spare_81_o21ai_0
douala_peq        spare_77_inv_0
