# Synthesis by tools/synth.tcl, then the record of its operator choices for a later synthesize -like:
# gatesyn tools/synth_choices.tcl OUT_DIR
source tools/synth.tcl
report_choices > $out_dir/choices.txt
