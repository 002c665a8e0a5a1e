# repair only the paths that buffering and sizing can close
set_opt_config -close_reachable 1
