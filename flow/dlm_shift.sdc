set dlm_mode shift
source flow/dlm_modes.sdc
