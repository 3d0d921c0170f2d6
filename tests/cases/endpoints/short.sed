s/^\(u_samples\.u_interp_0\.product\[0\]\[0\]\$_DFF_P_\/D sclk sclk \)[-0-9.]* /\118.2 /
