s/\.QN(request_launch)/.QN()/
