# scan_en's Metal5 figure reaches one buffer, as its Metal4 one does, so the two add up to the net's area
s/ANTENNAGATEAREA 0\.3614 LAYER Metal5/ANTENNAGATEAREA 0.1807 LAYER Metal5/
