# Repair options that the router takes beyond OpenROAD's command.
# Before detailed routing, the router's hold repair pads every end that meets
# hold by less than its own allowance for coupling and variation, even with
# no margin asked. A margin just under zero turns that padding off.
set ::hold_margin_without_padding -0.01
