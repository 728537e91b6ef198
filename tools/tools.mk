# synthesis: gatesyn, by the script beside this file
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# floorplan, placement and repair: laypnr, which takes OpenROAD's Tcl
PNR_RUN = laypnr -exit

# pictures: OpenROAD from the DEF, since laypnr draws none and OpenROAD reads no laypnr database
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
