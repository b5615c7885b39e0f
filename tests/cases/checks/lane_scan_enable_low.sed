# res_done flop held out of shift: its scan enable tied low
/\\res_done\$_SDFF_PN0_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
