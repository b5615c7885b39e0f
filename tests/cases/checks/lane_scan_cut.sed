# chain cut at the res_done flop: its scan input left open
/\\res_done\$_SDFF_PN0_ /,/;/ s/\.SI([^)]*)/.SI()/
