# kind   master               inputs tied to
inv_0    INVx1_ASAP7_75t_R    low
inv_1    INVx1_ASAP7_75t_R    low
buf      BUFx2_ASAP7_75t_R    low
nand2    NAND2x1_ASAP7_75t_R  high
nor2     NOR2x1_ASAP7_75t_R   low
and2     AND2x2_ASAP7_75t_R   high
or2      OR2x2_ASAP7_75t_R    low
aoi21    AOI21x1_ASAP7_75t_R  high
oai21    OAI21x1_ASAP7_75t_R  low
ao22     AO22x1_ASAP7_75t_R   high
ao32     AO32x1_ASAP7_75t_R   high
xor2     XOR2x1_ASAP7_75t_R   low
flop     DFFHQNx1_ASAP7_75t_R low
tielo    TIELOx1_ASAP7_75t_R  -
tiehi    TIEHIx1_ASAP7_75t_R  -
