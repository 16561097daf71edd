run,date,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,RTL snapshot 22:55 UI_SLOTS=4,synthesis,,,,,,9335.7,67763 cells; stock adder map
001,2026-12-23,RTL snapshot 22:55 UI_SLOTS=3,synthesis,,,,,,8891.1,63498 cells; 3 slots save 6%
002,2026-12-23,592c2f7 stock adder map,place,-165,-31400,,,,,ripple adders from full-adder cells
002,2026-12-23,592c2f7 full-adder and majority cells barred high effort,place,-23.0,-491,9.6,,,12681.1,68006 cells at synthesis; 52.28% start; 58.17% placed
