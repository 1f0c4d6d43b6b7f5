# ARRAYS TO FLOPS
# Every unpacked array is mapped to one register per word before the synthesis script sees it.
# Otherwise memory_share joins the words into wide ones (kept_column[0][100]), and memory_dff
# with memory_map rebuilds read ports from unnamed flops, so the register-by-register comparison
# with the RTL cannot pair them.
memory_collect
memory_map
opt_clean

# STATE REGISTERS
# The fsm pass would recode direction_s3 of each repair lane into four one-hot flops. Every
# register output is marked as no state machine, so each keeps the RTL's encoding and name.
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i
