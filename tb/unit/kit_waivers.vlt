`verilator_config

// the standard-cell model is the PDK's own and is not linted here
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule DECLFILENAME -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule BLKSEQ -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNDRIVEN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDSIGNAL -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
