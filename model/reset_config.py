# Partition configuration after the top's reset copy

# An inner group. The end groups differ in cfg_nbr_en only (2 for group 0, 1 for group 3).
RESET_CONFIG = {
    "cfg_step": 3,
    "cfg_freeze": 0,
    "cfg_echo_delay": 16,
    "cfg_float_delay0": 20,
    "cfg_float_delay1": 20,
    "cfg_float_en": 0,
    "cfg_ref_level": 8,
    "cfg_nbr_en": 3,
    "cfg_capture_wire": 0,
    "cfg_leak": 2,
}

END_GROUP_NBR_EN = {0: 2, 3: 1}


def group_reset_config(group):
    return dict(RESET_CONFIG, cfg_nbr_en=END_GROUP_NBR_EN.get(group, RESET_CONFIG["cfg_nbr_en"]))
