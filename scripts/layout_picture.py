#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : renders a layout dump as a PNG picture
# ============================================================================
# Usage: layout_picture.py DUMP PNG [DBU_PER_PIXEL]
# Macros blue, cells grey, flops green, clock gates orange, sliced flops red,
# repair buffers light blue, pins black.

import sys, zlib, struct, numpy as np
dump, png = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2000*1.5   # dbu per pixel
lines = [l.split() for l in open(dump) if len(l.split())>=5 or l.startswith(('die','core'))]
die = list(map(int, lines[0][1:5])); core = list(map(int, lines[1][1:5]))
W = int((die[2]-die[0])/scale)+1; H = int((die[3]-die[1])/scale)+1
img = np.full((H, W, 3), 255, np.uint8)
col = {'m': (150,150,220), 'c': (200,200,200), 'f': (90,160,90), 's': (220,40,40), 'g': (240,160,0), 'b': (120,120,240), 'p': (0,0,0)}
def box(x0,y0,x1,y1,c, fill=True):
    a=int((x0-die[0])/scale); b=int((x1-die[0])/scale); d=int((die[3]-y1)/scale); e=int((die[3]-y0)/scale)
    a=max(a,0); d=max(d,0); b=min(max(b,a+1),W); e=min(max(e,d+1),H)
    if fill: img[d:e, a:b] = c
    else:
        img[d:e, a]=c; img[d:e, b-1]=c; img[d, a:b]=c; img[e-1, a:b]=c
order = {'m':0,'c':1,'b':2,'f':3,'g':4,'s':5,'p':6}
for l in sorted(lines[2:], key=lambda l: order[l[0]]):
    x0,y0,x1,y1 = map(int,l[1:5])
    if l[0]=='p':
        box(x0-2*scale,y0-2*scale,x1+2*scale,y1+2*scale,col['p'])
    else: box(x0,y0,x1,y1,col[l[0]])
box(*core,(0,0,0),fill=False)
raw = b''.join(b'\x00'+img[i].tobytes() for i in range(H))
def chunk(t,d): return struct.pack('>I',len(d))+t+d+struct.pack('>I',zlib.crc32(t+d)&0xffffffff)
open(png,'wb').write(b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',W,H,8,2,0,0,0))+chunk(b'IDAT',zlib.compress(raw,9))+chunk(b'IEND',b''))
print(W,H)
