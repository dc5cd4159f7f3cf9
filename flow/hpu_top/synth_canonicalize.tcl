# The slice's views are built with its default TAPS, so its black-box instances must carry no parameters.
# The front end also leaves the slice's generate index on them, which the netlist readers refuse.
setparam -unset TAPS -unset lane t:hpu_slice
