# Every RVT cell turned SLVT
/^ *- / s/_ASAP7_75t_R /_ASAP7_75t_SL /
# Spare clusters 000 to 059 removed, about half of them
/^ *- spare_0[0-5][0-9]_/d
