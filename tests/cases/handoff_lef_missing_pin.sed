# Takes the pin home1_ready out of the top's abstract, so that the hand-off check finds one pin fewer than the DEF
/^  PIN home1_ready$/,/^  END home1_ready$/d
