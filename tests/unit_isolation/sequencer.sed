s/assign accept_enable = !sweeping;/assign accept_enable = !sweeping \&\& !restart_next;/
