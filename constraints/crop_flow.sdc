# Angelfish-CROP flow constraints

source $::env(CROP_ROOT)/constraints/crop_func.sdc

# Free scan_en, so that placement and repair also time the shift paths into
# the scan inputs. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
