# The second flop of the core reset synchronizer with an asynchronous clear
/\\u_reset_core\.rst_n_out\$_DFF_P_ /s/DFFHQNx[0-9]*_ASAP7_75t_[A-Z]*/DFFASRHQNx1_ASAP7_75t_R/
