set dlm_mode x
source flow/dlm_modes.sdc
