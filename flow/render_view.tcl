# cells only, with the port registers and the scan enable tree marked
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
select -type Inst -name {u_l2_stage*} -highlight 0
select -type Inst -name {u_mac_port/*} -highlight 1
select -type Inst -name {u_chain/*} -highlight 1
select -type Inst -name {u_dispatch/*} -highlight 2
select -type Inst -name {u_load/port*} -highlight 2
select -type Inst -name {u_store/port*} -highlight 2
select -type Inst -name {u_mac_wbq/*} -highlight 3
select -type Inst -name {scan_enable_*} -highlight 5
gui::fit

# The viewer leaves out cells that would be drawn less than about one pixel tall, so the picture needs
# some 5 pixels to the micron.
save_image -width 1400 $::env(IMAGE)
