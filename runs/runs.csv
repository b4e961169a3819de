run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,9527752,synth,7,0,,,,30174.2,68424,SB_ENTRIES 128 with slack by the synthesis estimate
synth-1-160,9527752,synth,3,0,,,,31217.7,76176,SB_ENTRIES 160 set by the synthesis option with slack by the synthesis estimate
