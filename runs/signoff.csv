name,figure,value
mesolite_spr,hold_slack_ns,0.005783
mesolite_spr,period_ns,0.889
mesolite_spr,setup_slack_ns,0.005613
mesolite_spr,wire_length_um,1.49397e+06
