# ----------------------------------------------------------------------------
# unmatched.sdc  Functional constraints with one exception that matches nothing
# ----------------------------------------------------------------------------

source constraints/func.sdc

# No such register: the CI checks must reject this exception.
set_false_path -to [get_pins u_no_such_block.q_reg/D]
