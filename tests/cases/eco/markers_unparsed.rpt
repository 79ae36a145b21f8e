markers: none
