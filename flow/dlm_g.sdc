set dlm_mode g
source flow/dlm_modes.sdc
