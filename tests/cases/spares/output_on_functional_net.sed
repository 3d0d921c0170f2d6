s/( u_run\.ctl_active\$_DFF_P_ D )/& ( spare_g18_buf Y )/
