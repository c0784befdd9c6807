run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_bringup_place,f7202bf+,place,80.2,0.0,-14.9,,,8678,stand-in netlist with the block ports and ten macros; func at SS with ideal clocks; hold at FF for information
02_first_rtl_place,f7202bf+,place,53.7,0.0,-12.5,,,7051,first synthesis of the RTL (44040 cells); func at SS with ideal clocks; hold at FF for information; utilization 50.0%; SLVT 7.7%
03_first_cts,f7202bf+,cts,-50.2,-527.4,-114.5,,,,stopped at RSZ-0060 after 9873 hold buffers; flow SDC; setup at SS; hold at FF; tree not tuned
