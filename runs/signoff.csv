name,figure,value
mangabey_rop,hold_slack_ns,0.006078
mangabey_rop,period_ns,0.943
mangabey_rop,setup_slack_ns,0.022736
mangabey_rop,wire_length_um,607747
