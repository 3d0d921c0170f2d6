s/ ( u_run\.ctl_active\$_DFF_P_ D )//
s/^    - spare_g18_low /&( u_run.ctl_active$_DFF_P_ D ) /
